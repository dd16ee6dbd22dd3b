# ============================================================================
# job.tpl : eqcheck job, netlist against the RTL reference
# ============================================================================

input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '@TOP@'
verilog_design2_top: '@TOP@'
liberty_files: [@LIBS@]

mode: replace
golden_x: @GOLDEN_X@
coarse_cells: true
hints: ['in/stages']

# Several clocks, so glitches and crossings are left to the sign-off checks
clock: [@CLOCKS@]
control_rule: off

budget_wall_s: @BUDGET@
threads: @THREADS@
report_json: 'report.json'
log_file: 'eqcheck.log'
