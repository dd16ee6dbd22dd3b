# ============================================================================
# ssw_top.toml : sign-off configuration of the Paisley-SSW top level
# ============================================================================

include = ["signoff/ssw_top.limits.toml", "signoff/ssw_top.feed.toml"]
design  = "designs/ssw_top.json"

# ============================================================================
# Build results
# ============================================================================

# Layouts are read from the build folder. A trial layout in another
# folder is judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/ssw_top/synth/ssw_top.v"
def   = "$build/ssw_top/final/ssw_top.def"
gds   = "$build/ssw_top/final/ssw_top.gds"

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
sdc  = ["constraints/ssw_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ssw_top.shift.sdc"]

# ============================================================================
# Macros and hardened partitions
# ============================================================================

# The FIFO SRAMs sit inside the slices
[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "ssw_slice"
lef  = "$build/ssw_slice/views/ssw_slice.lef"
gds  = "$build/ssw_slice/final/ssw_slice.gds"
lib  = { slow = "$build/ssw_slice/views/ssw_slice_slow.lib", typical = "$build/ssw_slice/views/ssw_slice_typical.lib", fast = "$build/ssw_slice/views/ssw_slice_fast.lib" }

[[macro]]
name = "ssw_core"
lef  = "$build/ssw_core/views/ssw_core.lef"
gds  = "$build/ssw_core/final/ssw_core.gds"
lib  = { slow = "$build/ssw_core/views/ssw_core_slow.lib", typical = "$build/ssw_core/views/ssw_core_typical.lib", fast = "$build/ssw_core/views/ssw_core_fast.lib" }

# ============================================================================
# Power feed
# ============================================================================

# The bump feed points of the design specification (section 11.3) stand in
# ssw_top.feed.toml, generated from the layout.

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in after the floorplan, and the RTL ties the top's own scan_out bits low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*", "scan_entry_lockup_*", "g_scan_entry*"]
reason = "DLLx1 lockup latches enter and leave the ring-domain scan segment, and one stands behind each scan_in pin"

# ============================================================================
# Clock crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous main reset pin, synchronized into clk by u_reset.u_rst_sync"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "asynchronous ring reset pin, synchronized into ring_clk by u_reset.u_ring_rst_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_root.request*", "u_ring_exit.request*"]
reason = "ring access request, synchronized into clk by each node's request synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_root.acknowledge*", "u_ring_exit.acknowledge*"]
reason = "main-domain acknowledge, synchronized into ring_clk by each node's acknowledge synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_root.held_addr*", "u_ring_root.held_write*", "u_ring_root.held_wdata*",
          "u_ring_exit.held_addr*", "u_ring_exit.held_write*", "u_ring_exit.held_wdata*"]
reason = "access held in the ring domain and captured on the rising synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_root.reply_data*", "u_ring_root.reply_error*",
          "u_ring_exit.reply_data*", "u_ring_exit.reply_error*"]
reason = "reply held in the main domain and read once the synchronized acknowledge is seen"

# ============================================================================
# Coverage
# ============================================================================

# The status testbench drives the assembled switch and reads the FIFO levels
# and the core's status words with known values, which the runs of the bench
# compare only when they are 0
[[extra_bench]]
top      = "ssw_status_tb"
files    = ["tb/ssw_tb_ring.sv", "tests/ssw_status_tb.sv"]
plusargs = ["+test=fifo_levels", "+test=status_words"]

# The kept-port testbench drives the assembled switch and times the openings
# of a claimed egress port, and the claimer's start, on every egress port
[[extra_bench]]
top      = "ssw_kept_tb"
files    = ["tb/ssw_tb_ring.sv", "tests/ssw_kept_tb.sv"]
plusargs = ["+test=kept_ports"]

[[coverage.exclude]]
module = "ssw_core"
text   = ["else if (idle_wait != 7'(IDLE_WAIT_BOUND))"]
reason = "the simulation watchdog of a header that waits beside idle outputs stops at its bound only when assertion a_idle_wait fails, so no passing run takes that arm"
