#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_xor.py
# XOR of two layouts on every layer below M1
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402

LAYER_MAP = os.path.join(common.KIT, "KLayout", "asap7.lyt")


def reenter_klayout_python():
    """Restarts the script under $PYTHON_EXE when this Python has no klayout module."""
    try:
        import klayout.db  # noqa: F401
        return
    except ImportError:
        pass
    other = os.environ.get("PYTHON_EXE")
    if not other or os.path.realpath(other) == os.path.realpath(sys.executable):
        print("gds_xor: cannot run: no Python with the klayout module ($PYTHON_EXE)")
        print("gds_xor: FAIL")
        sys.exit(2)
    sys.stdout.flush()
    os.execv(other, [other, os.path.abspath(sys.argv[0])] + sys.argv[1:])


def interconnect_layers():
    """GDS layer numbers of M1 to M9 and V1 to V9, from the kit's layer map."""
    common.need_file(LAYER_MAP, "kit layer map")
    with open(LAYER_MAP) as handle:
        text = handle.read()
    numbers = {int(number) for name, number in re.findall(r"'([MV][1-9]) : (\d+)/\d+'", text)}
    if len(numbers) != 18:
        raise common.CheckError(f"{LAYER_MAP} names {len(numbers)} of the 18 layers from M1 up")
    return numbers


def read_layout(path):
    import klayout.db as db
    common.need_file(path, "GDS")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise common.CheckError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layers(layout, skip):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in skip:
            found[(info.layer, info.datatype)] = index
    return found


def xor_count(first, second, first_index, second_index, threads):
    """Shapes of the XOR of one layer, flattened and cut into tiles."""
    import klayout.db as db
    (layout_a, top_a), (layout_b, top_b) = first, second
    difference = db.Region()
    processor = db.TilingProcessor()
    processor.input("a", top_a.begin_shapes_rec(first_index) if first_index is not None else db.Region())
    processor.input("b", top_b.begin_shapes_rec(second_index) if second_index is not None else db.Region())
    processor.output("o", difference)
    processor.dbu = layout_a.dbu
    processor.tile_size(40, 40)
    processor.threads = threads
    processor.queue("_output(o, a ^ b)")
    processor.execute("gds_xor")
    return difference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="the GDS of the start, such as A0")
    parser.add_argument("second", help="the GDS that must have the same base layers, such as B1")
    parser.add_argument("--threads", type=int, default=int(common.THREADS))
    arguments = parser.parse_args()
    reenter_klayout_python()

    def body(results):
        skip = interconnect_layers()
        first, second = read_layout(arguments.first), read_layout(arguments.second)
        if first[0].dbu != second[0].dbu:
            raise common.CheckError(f"database units differ: {first[0].dbu} and {second[0].dbu}")
        first_layers, second_layers = layers(first[0], skip), layers(second[0], skip)
        if not first_layers:
            raise common.CheckError(f"{arguments.first} has no layer below M1")
        for key in sorted(first_layers.keys() | second_layers.keys()):
            difference = xor_count(first, second, first_layers.get(key), second_layers.get(key), arguments.threads)
            count = difference.count()
            place = ""
            if count:
                box = difference.bbox()
                place = f" first at {box.left * first[0].dbu:.3f} {box.bottom * first[0].dbu:.3f} um"
            results.line(f"layer {key[0]}/{key[1]} XOR", f"{count} shapes{place}", "0", count == 0)
        results.note(f"{len(first_layers.keys() | second_layers.keys())} layers compared; "
                     f"M1 to M9 and V1 to V9 (GDS {', '.join(map(str, sorted(skip)))}) left out")

    common.run("gds_xor", body)


if __name__ == "__main__":
    main()
