# ============================================================================
# cases.mk : the long counters run on a counter that wraps
# ============================================================================

# The core's DRAIN_BEATS counters go on past 0xFFFF and wrap to 0, where the
# Interface Specification (section 8) has every counter stop. The counters
# run must see the count fall.
CASES += bench-counter-wraps
case_needs_bench-counter-wraps := rtl/ssw_core_status.sv
case_input_bench-counter-wraps  = sed 's/else if (drain\[i\] && !(&drain_count\[i\])) begin/else if (drain[i]) begin/' \
    rtl/ssw_core_status.sv > $$dir/ssw_core_status.sv && ! cmp -s rtl/ssw_core_status.sv $$dir/ssw_core_status.sv
case_check_bench-counter-wraps  = $(CASES_MAKE) bench-long BUILD=$$dir/build \
    RTL_FILES="$(filter-out rtl/ssw_core_status.sv,$(RTL_FILES)) $$dir/ssw_core_status.sv"
case_expect_bench-counter-wraps := DRAIN_BEATS\[13\] (fell|left)

# PORT_STATUS with the FIFO level one bit up, as a read shows it if the field
# is placed at bits 5:1. The status testbench compares each port's level with
# the circuit beats that the port took.
CASES += bench-fifo-level-shifted
case_needs_bench-fifo-level-shifted := rtl/ssw_slice_regs.sv
case_input_bench-fifo-level-shifted  = sed 's/port_value\[FIFO_ADDR_BITS:0\] = fifo_level\[p\];/port_value[FIFO_ADDR_BITS:1] = fifo_level[p];/' \
    rtl/ssw_slice_regs.sv > $$dir/ssw_slice_regs.sv && ! cmp -s rtl/ssw_slice_regs.sv $$dir/ssw_slice_regs.sv
case_check_bench-fifo-level-shifted  = $(CASES_MAKE) bench-status STATUS_BENCH_RUNS=fifo_levels BUILD=$$dir/build \
    RTL_FILES="$(filter-out rtl/ssw_slice_regs.sv,$(RTL_FILES)) $$dir/ssw_slice_regs.sv"
case_expect_bench-fifo-level-shifted := PORT_STATUS\[[0-9]+\] [0-9a-f]{8} with [0-9]+ beats taken

# STATUS_RG and STATUS_ID of inputs 8 to 15 decoded from three address bits,
# so that they read the words of inputs 0 to 7. The status testbench compares
# all 32 words after a snapshot in which every input holds its own port.
CASES += bench-status-index-short
case_needs_bench-status-index-short := rtl/ssw_core_regs.sv
case_input_bench-status-index-short  = sed 's/assign status_index = cfg_addr\[6:3\];/assign status_index = cfg_addr[5:3];/' \
    rtl/ssw_core_regs.sv > $$dir/ssw_core_regs.sv && ! cmp -s rtl/ssw_core_regs.sv $$dir/ssw_core_regs.sv
case_check_bench-status-index-short  = $(CASES_MAKE) bench-status STATUS_BENCH_RUNS=status_words BUILD=$$dir/build \
    RTL_FILES="$(filter-out rtl/ssw_core_regs.sv,$(RTL_FILES)) $$dir/ssw_core_regs.sv"
case_expect_bench-status-index-short := STATUS_RG\[(8|9|1[0-5])\] [0-9a-f]{8}, expected

# The claim's hold of a kept port inverted. A sed can't pick one egress
# port, so claim_active takes yielding in place of ~yielding in every
# arbiter. The kept-port testbench times each packet on a kept free port.
CASES += bench-claim-yield-inverted
case_needs_bench-claim-yield-inverted := rtl/ssw_core_arbiter.sv
case_input_bench-claim-yield-inverted  = sed 's/assign claim_active = claimed & ~yielding & ~open;/assign claim_active = claimed \& yielding \& ~open;/' \
    rtl/ssw_core_arbiter.sv > $$dir/ssw_core_arbiter.sv && ! cmp -s rtl/ssw_core_arbiter.sv $$dir/ssw_core_arbiter.sv
case_check_bench-claim-yield-inverted  = $(CASES_MAKE) bench-kept BUILD=$$dir/build \
    RTL_FILES="$(filter-out rtl/ssw_core_arbiter.sv,$(RTL_FILES)) $$dir/ssw_core_arbiter.sv"
case_expect_bench-claim-yield-inverted := kept port [0-9]+: packet [0-9]+ of ingress [0-9]+ started after [0-9]+ idle cycles, fewer than 16

# The pointer's index reading 2 while the pointer is at input 6, so that a
# claim of input 6 is taken as input 2's and dropped. Port 6 is then not
# kept when input 6 claims it.
CASES += bench-pointer-index-six
case_needs_bench-pointer-index-six := rtl/ssw_core_pointer.sv
case_input_bench-pointer-index-six  = sed "s/({4{pointer\[k\]}} & 4'(k))/({4{pointer[k]}} \& 4'(k == 6 ? 2 : k))/" \
    rtl/ssw_core_pointer.sv > $$dir/ssw_core_pointer.sv && ! cmp -s rtl/ssw_core_pointer.sv $$dir/ssw_core_pointer.sv
case_check_bench-pointer-index-six  = $(CASES_MAKE) bench-kept BUILD=$$dir/build \
    RTL_FILES="$(filter-out rtl/ssw_core_pointer.sv,$(RTL_FILES)) $$dir/ssw_core_pointer.sv"
case_expect_bench-pointer-index-six := kept port 6: packet [0-9]+ of ingress 14 started after [0-9]+ idle cycles, fewer than 16
# The tick of level 18 inverted as the arbiters see it, so a kept port at
# that level opens a few cycles into its claimer's blocking. The copy takes
# each tick from the whole counter, not from the tick below, because the
# chain would carry the inversion into levels 19 and up. The levels run of
# the core's testbench must see the level-18 opening come too early.
CASES += bench-keep-tick-18
case_needs_bench-keep-tick-18 := rtl/ssw_core.sv
case_input_bench-keep-tick-18  = sed 's/assign keep_ticks\[k\] = keep_ticks\[k-1\] & keep_time\[KEEP_BASE+k-1\];/assign keep_ticks[k] = (\&keep_time[KEEP_BASE+k-1:0]) ^ (k == 18);/' \
    rtl/ssw_core.sv > $$dir/ssw_core.sv && ! cmp -s rtl/ssw_core.sv $$dir/ssw_core.sv
case_check_bench-keep-tick-18  = $(CASES_MAKE) bench-levels BUILD=$$dir/build \
    CORE_BENCH_FILES="$(filter-out rtl/ssw_core.sv,$(CORE_BENCH_FILES)) $$dir/ssw_core.sv"
case_expect_bench-keep-tick-18 := levels egress [0-9]+: [0-9.]+ opened the kept port after [0-9]+ blocked cycles at level 18, fewer than 4194304
