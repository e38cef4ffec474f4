# -----------------------------------------------------------------------------
# readback_pin_renamed.sed
# Abstract with one PCIe pin renamed
# -----------------------------------------------------------------------------
# pin pcie_tx_ready
s/^  PIN pcie_tx_ready$/  PIN pcie_tx_rdy/
s/^  END pcie_tx_ready$/  END pcie_tx_rdy/
