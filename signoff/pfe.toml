# ============================================================================
# pfe.toml : sign-off configuration of the pfe block
# ============================================================================

include = "signoff/pfe.limits.toml"
design  = "design.json"
patience = 3

# fab_clk is divided from the same generator as core_clk, 2:1 with aligned
# rising edges, and every path between them is timed
related_clocks = [["core_clk", "fab_clk"]]

[files]
synth = "build/synth/pfe.v"
def   = "build/layout/6_final.def"
gds   = "build/layout/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pfe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pfe_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and the chains stitched after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# Release 1.1 goals: the workload's power with the standard cells and clock
# network cut by 15% from release 1.0 (29.4 of 137.37 mW), and the standard
# cell area below release 1.0's 13,921.5 um2

[[goal]]
figure = "power_mw"
max    = 133.0

[[goal]]
figure = "cell_area_um2"
max    = 13500

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock tree to another"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE, and the slave takes every transfer as a single one on HTRANS[1]"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress_write.write_gray_q", "u_ingress_read.read_gray_q",
          "u_ingress_write.request_q", "u_ingress_write.acknowledge_q",
          "u_ingress_read.request_q", "u_ingress_read.acknowledge_q"]
reason = "Gray pointers of the ingress FIFO and its four-phase reset handshake, each bit through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress_write.sideband_q"]
reason = "FIFO sideband words, read only at entries that the synchronized write pointer shows as written"

# scan_out needs no entry: every chain ends on a core_clk flop that is no
# synchronizer stage and launches no crossing (specification, section 7.2),
# which the stitch and the layout check enforce.

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.capture"]
modes  = ["func"]
reason = "asynchronous reset input, released and asserted through a plain two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["fab_rst_n"]
to     = ["u_fab_reset_sync.capture"]
modes  = ["func"]
reason = "asynchronous reset input, released and asserted through a plain two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["mac_rx_rst_n"]
to     = ["u_mac_reset_sync.capture"]
modes  = ["func"]
reason = "asynchronous reset input, released and asserted through a plain two-flop synchronizer"
