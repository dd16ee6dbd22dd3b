# ============================================================================
# ssw_core.toml : sign-off configuration of the switch core
# ============================================================================

include = "signoff/ssw_core.limits.toml"
design  = "designs/ssw_core.json"

# The constraint audit times the core once for each of its 1,436 ports. At
# 833.3 ps it ran past the default time-out (60 minutes) with 1,332 ports
# done, so every tool gets twice the time.
patience = 6

# ============================================================================
# Build results
# ============================================================================

# Layouts are read from the build folder. A trial layout in another
# folder is judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/ssw_core/synth/ssw_core.v"
def   = "$build/ssw_core/final/ssw_core.def"
gds   = "$build/ssw_core/final/ssw_core.gds"

# ============================================================================
# Goals
# ============================================================================

# The 1,200 MHz grade, within the specification's longest period
[[goal]]
figure = "period_ns"
max    = 0.8333

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ssw_core.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ssw_core.shift.sdc"]

# ============================================================================
# Boundary budgets
# ============================================================================

# Both delays are 65% of the period from the mean clock arrival. The minimum
# delays keep boundary hold inside the partitions: 40 ps from the clock to an
# output pin (-32 ps plus the hold uncertainty) and 10 ps at an input. In
# shift, scan_in comes through a lockup latch at the top's west edge, clocked
# at the root of the top's tree, and so arrives no earlier than 4.0 ns.

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.010, 3.25]
output_ns = [-0.032, 3.25]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.010, 0.541645]
output_ns = [-0.032, 0.541645]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [4.0, 6.5]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.010, 6.5]
output_ns = [-0.032, 6.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ============================================================================
# Macros
# ============================================================================

# The slices around the core in the top's testbench hold the FIFO SRAMs
[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in after the floorplan, and the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches enter and leave the ring-domain scan segment"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode belongs to every level's scan interface, and only the top's clock muxes read it"

# ============================================================================
# Clock crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request*"]
reason = "ring access request, synchronized into clk by the node's request synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.acknowledge*"]
reason = "main-domain acknowledge, synchronized into ring_clk by the node's acknowledge synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.held_addr*", "u_ring_node.held_write*", "u_ring_node.held_wdata*"]
reason = "access held in the ring domain and captured on the rising synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.reply_data*", "u_ring_node.reply_error*"]
reason = "reply held in the main domain and read once the synchronized acknowledge is seen"

# ============================================================================
# Coverage
# ============================================================================

# The core's own testbench drives the core alone: claims and openings on every
# egress port, which the top's runs reach on a few ports only
[[extra_bench]]
top      = "ssw_core_tb"
files    = ["tests/ssw_core_tb.sv"]
plusargs = ["+test=claims +seed=1", "+test=openings +seed=1"]

# The status testbench drives the assembled switch and reads the FIFO levels
# and the core's status words with known values, which the runs of the bench
# compare only when they are 0
[[extra_bench]]
top      = "ssw_status_tb"
files    = ["rtl/ssw_slice*.sv", "rtl/ssw_sram_2p.sv", "rtl/ssw_clock_mux.sv", "rtl/ssw_scan_lockup.sv",
            "rtl/ssw_top*.sv", "tb/ssw_tb_ring.sv", "tests/ssw_status_tb.sv"]
plusargs = ["+test=fifo_levels", "+test=status_words"]

[[coverage.exclude]]
module = "ssw_core"
text   = ["else if (idle_wait != 7'(IDLE_WAIT_BOUND))"]
reason = "the simulation watchdog of a header that waits beside idle outputs stops at its bound only when assertion a_idle_wait fails, so no passing run takes that arm"
