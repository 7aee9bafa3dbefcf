# ----------------------------------------------------------------------------
# erbach_tbr.common.toml  Sign-off settings shared by A0 and B0
# ----------------------------------------------------------------------------

# s_axi_aclk is clk divided by two outside the block, with a common edge.
related_clocks = [["clk", "s_axi_aclk"]]

# The kit's extra DRC rules are left out, as a release of over 10,000 cells
# leaves them out. On this die three of them ran for over 80 minutes.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/erbach_tbr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/erbach_tbr_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["func"]
reason = "reset pins, each sampled by the synchronizer of its domain, two stages for rst_n and three for s_axi_aresetn"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_awprot", "s_axi_arprot"]
reason = "the registers are 32-bit words at word addresses, and the slave ignores the protection type"

[[allow]]
what   = "unread_input"
names  = ["scch0_order[1]", "scch0_order[2]", "scch1_order[1]", "scch1_order[2]"]
reason = "the block acts only on the secondary-carrier activation order, which is carried by x_ord,3 (bit 0)"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
