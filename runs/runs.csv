run,level,netlist_cells,stage,setup_ss_ps,tns_ss_ps,hold_ff_ps,gcells_over_capacity,cell_area_um2,cells,minutes,record
top_first_1,ssw_top,15674,3_4_place_resized,,,,,,,0.7,top_first_placement.rst
top_first_2,ssw_top,15674,3_place,-118.6,-1488.4,,,,,0.8,top_first_placement.rst
top_first_3,ssw_top,15674,3_place,93.8,0,,,,,0.9,top_first_placement.rst
core_scan_enable_1,ssw_core,39688,3_place,,,,,,,0.7,scan_enable_tree.rst
core_scan_enable_2,ssw_core,39688,3_place,,,,,,,0.7,scan_enable_tree.rst
core_wide_default,ssw_core,38610,3_place,-64.4,-491.5,10.1,6973,7340.3,44662,1.3,core_outline.rst
core_wide_seed2,ssw_core,38610,3_place,-82.8,-7814.2,,10033,,,1.0,core_outline.rst
core_wide_seed3,ssw_core,38610,3_place,-71.2,-12231.6,,9620,,,1.0,core_outline.rst
core_wide_ring_pins,ssw_core,38610,3_place,-69.3,-21275.8,9.8,,,,1.0,core_outline.rst
core_narrow_default,ssw_core,38610,3_place,-56.8,-9030.3,,2313,7296.0,44126,0.8,core_outline.rst
core_narrow_seed2,ssw_core,38610,3_place,-14.5,-28.2,,3258,,,1.0,core_outline.rst
core_narrow_seed3,ssw_core,38610,3_place,-21.9,-54.9,,2707,,,1.0,core_outline.rst
slice_wide_layout,ssw_slice,11020,3_place,4.5,0,0.9,0,2044.9,11974,0.5,core_outline.rst
top_wide_layout,ssw_top,10084,3_place,61.0,0,2.0,0,2218.0,11478,0.9,core_outline.rst
slice_outline,ssw_slice,10955,3_place,3.4,0,0.1,0,2046.0,11898,0.5,floorplan_outline.rst
core_outline,ssw_core,39362,3_place,-43.2,-1416.2,10.7,3226,7365.2,44767,1.0,floorplan_outline.rst
top_outline,ssw_top,10064,3_place,70.3,0,2.7,0,2205.1,11425,0.9,top_egress_density.rst
slice_16_entries,ssw_slice,10955,3_place,3.9,0,-0.6,0,2046.0,11898,0.5,floorplan_outline.rst
core_16_entries,ssw_core,39362,3_place,-42.4,-1467.2,10.5,3301,7365.2,44767,1.0,floorplan_outline.rst
top_16_entries,ssw_top,10064,3_place,105.5,0,2.6,0,2201.0,11388,0.9,top_egress_density.rst
slice_32_first_chains,ssw_slice,15527,3_place,-24.1,-97.6,-1.6,,,,0.6,scan_outputs.rst
slice_32_nearest_end,ssw_slice,15527,3_place,-17.7,-75.6,,,,,0.6,scan_outputs.rst
slice_placed,ssw_slice,15527,3_place,-15.8,-51.0,-0.6,3,3043.4,16795,0.7,placed_timing.rst
core_placed,ssw_core,39362,3_place,-55.3,-3512.3,9.5,4139,7390.2,45000,1.0,placed_timing.rst
top_placed,ssw_top,10135,3_place,89.2,0,4.3,0,2190.7,11194,0.9,placed_timing.rst
slice_placed_0d54332,ssw_slice,15527,3_place,-15.8,-51.0,-0.6,3,3043.4,16795,0.7,placed_timing.rst
core_head_register,ssw_core,39495,3_place,8.8,0,14.7,3384,7384.7,44941,1.0,placed_timing.rst
top_placed_0d54332,ssw_top,10135,3_place,15.8,0,4.3,0,2186.8,11152,0.9,placed_timing.rst
slice_routed_dcd59fc,ssw_slice,15527,6_final,33.3,0,13.1,3,3283.3,18998,1.8,first_signoff_pass.rst
core_routed_dcd59fc,ssw_core,39495,6_final,21.6,0,8.3,5737,8115.8,52013,5.9,first_signoff_pass.rst
top_routed_dcd59fc,ssw_top,10209,6_final,8.0,0,12.7,37,2997.4,20665,1.6,first_signoff_pass.rst
top_ir_t1,ssw_top,10209,6_final,-4.7,-6.8,,8,,,3.2,top_ir_drop.rst
top_ir_t2,ssw_top,10209,6_final,9.8,0,,2,,,3.6,top_ir_drop.rst
top_ir_t3,ssw_top,10209,6_final,5.2,0,,2,,,3.5,top_ir_drop.rst
top_balance_t4,ssw_top,10209,6_final,-1.2,-1.2,,2,,,3.5,clock_balance.rst
top_balance_t5,ssw_top,10209,6_final,3.7,0,,2,,,3.6,clock_balance.rst
top_balance_t6,ssw_top,10209,6_final,18.1,0,,1,,,3.5,clock_balance.rst
top_balance_t7,ssw_top,10209,6_final,11.4,0,,2,,,3.5,clock_balance.rst
top_balance_t9,ssw_top,10209,6_final,13.5,0,,2,,,3.5,clock_balance.rst
top_balance_t10,ssw_top,10209,6_final,5.8,0,,37,,,3.6,clock_balance.rst
slice_routed_108d2e6,ssw_slice,15527,6_final,18.7,0,5.7,4,3202.0,18071,1.7,hold_buffers.rst
core_routed_108d2e6,ssw_core,39495,6_final,17.1,0,5.4,1,8130.0,53283,5.0,core_congestion.rst
top_routed_108d2e6,ssw_top,10209,6_final,10.8,0,8.6,37,2938.2,19790,3.6,closure_pass.rst
flat_closure_108d2e6,flat,145357,6_final,-6.0,-24.0,7.5,,,,,flat_timing_closure.rst
slice_routed_0182620,ssw_slice,15527,6_final,24.2,0,6.5,0,3202.5,18285,,clean_signoff.rst
core_routed_0182620,ssw_core,39495,6_final,10.0,0,8.9,2,8233.6,53815,,clean_signoff.rst
top_routed_0182620,ssw_top,10209,6_final,36.3,0,6.6,1,2840.0,18688,,clean_signoff.rst
flat_0182620,flat,145643,6_final,24.4,0,-6.6,,,,,flat_timing_closure.rst
slice_halo_t1,ssw_slice,15527,5_1_grt,,,,3,,,,core_congestion.rst
slice_halo_t2,ssw_slice,15527,5_1_grt,,,,2,,,,core_congestion.rst
slice_halo_t3,ssw_slice,15527,5_1_grt,,,,0,,,,core_congestion.rst
slice_halo_t4,ssw_slice,15527,5_1_grt,,,,0,,,,core_congestion.rst
top_margin_t1,ssw_top,10209,6_final,,,,1,,,,clock_balance.rst
top_margin_t2,ssw_top,10209,6_final,,,,1,,,,clock_balance.rst
top_slew_t1,ssw_top,10209,6_final,,,,1,,,,clock_balance.rst
top_slew_t2,ssw_top,10209,6_final,,,,1,,,,clock_balance.rst
flat_shift_skew_trial,flat,,6_final,-12.8,-2014.1,6.3,,,,,clean_signoff.rst
slice_routed_626796d,ssw_slice,15527,6_final,30.1,0,7.8,0,3216.4,18367,,clean_signoff.rst
core_routed_626796d,ssw_core,39495,6_final,10.0,0,8.9,2,8233.6,53815,,clean_signoff.rst
top_routed_626796d,ssw_top,10209,6_final,38.6,0,-0.9,1,2822.5,18291,,clean_signoff.rst
flat_626796d,flat,,6_final,21.9,0,1.0,,,,,flat_timing_closure.rst
top_pdn_aligned_t1,ssw_top,10209,6_final,,,,0,,,,top_congestion.rst
flat_pdn_aligned_t1,flat,,6_final,20.6,0,-3.6,,,,,top_congestion.rst
top_balance_routes_t1,ssw_top,10209,5_1_grt,,,,,,,7.3,top_congestion.rst
top_eco_guard8_repair,ssw_top,10209,6_final,,,,,,,,eco_stage.rst
top_eco_guard8_pads,ssw_top,10209,6_final,35.9,0,1.6,1,,,,eco_stage.rst
top_eco_guard12_pads,ssw_top,10209,6_final,32.6,0,6.0,1,,,,eco_stage.rst
slice_routed_32e6443,ssw_slice,15527,6_final,30.1,0,7.8,0,3216.4,18367,,clean_signoff.rst
core_routed_32e6443,ssw_core,39495,6_final,10.0,0,8.9,2,8233.6,53815,,clean_signoff.rst
top_routed_32e6443,ssw_top,10209,6_final,32.6,0,6.0,1,2837.9,18502,,clean_signoff.rst
flat_32e6443,flat,,6_final,21.9,0,7.7,,,,,flat_timing_closure.rst
slice_routed_a12dfd7,ssw_slice,15527,6_final,30.1,0,7.8,0,3216.4,18367,,release_1_1.rst
core_routed_a12dfd7,ssw_core,39495,6_final,10.0,0,8.9,2,8233.6,53815,,release_1_1.rst
top_routed_a12dfd7,ssw_top,10209,6_final,32.6,0,6.0,1,2837.9,18502,,release_1_1.rst
flat_a12dfd7,flat,,6_final,21.9,0,7.7,,,,,release_1_1.rst
slice_restitch_1,ssw_slice,15527,6_final,19.3,0,9.0,0,,18297,1.0,hold_buffers.rst
core_restitch_1,ssw_core,39495,6_final,3.9,0,10.3,0,,52433,6.8,hold_buffers.rst
core_gaps_control,ssw_core,39495,5_1_grt,-0.7,-1.1,,2,,,5.6,core_congestion.rst
core_gaps_partial,ssw_core,39495,3_5_place_dp,,,,,,,0.7,core_congestion.rst
core_gaps_soft,ssw_core,39495,5_1_grt,0.0,0,,0,,,5.9,core_congestion.rst
core_gaps_hold5,ssw_core,39495,5_1_grt,0.0,0,,1,,,4.6,core_congestion.rst
core_routed_gaps,ssw_core,39495,6_final,7.8,0,8.4,0,8215.0,53990,6.3,core_congestion.rst
top_trunk_t5,ssw_top,10209,6_final,,,,0,,,,clock_trunk.rst
top_trunk_t9,ssw_top,10209,6_final,,,,0,,,,clock_trunk.rst
top_trunk_t11,ssw_top,10209,6_final,,,,0,,,,clock_trunk.rst
top_trunk_t13,ssw_top,10209,6_final,,,,0,,,,clock_trunk.rst
top_trunk_grid108,ssw_top,10209,6_final,50.2,0,,1,,,12.0,clock_trunk.rst
top_trunk_density78,ssw_top,10209,6_final,29.8,0,,0,,,12.0,clock_trunk.rst
slice_routed_3915172,ssw_slice,15527,6_final,19.3,0,9.0,0,3210.5,18297,,release_1_2.rst
core_routed_3915172,ssw_core,39495,6_final,8.8,0,11.5,0,8043.7,51556,,release_1_2.rst
top_routed_3915172,ssw_top,10209,6_final,37.3,0,10.0,0,2818.5,17386,,release_1_2.rst
flat_3915172,flat,,6_final,7.0,0,3.7,,,,,release_1_2.rst
core_833,ssw_core,39538,5_1_grt,4.0,,,11,,,,core_congestion.rst
core_833_margin5,ssw_core,39538,5_1_grt,5.2,,,4,,,,core_congestion.rst
core_833_density,ssw_core,39538,5_1_grt,,,,10,,,,core_congestion.rst
core_833_sizing,ssw_core,39538,5_1_grt,,,,6,,,,core_congestion.rst
core_833_m4,ssw_core,39538,5_1_grt,2.5,,,0,,,,core_congestion.rst
top_833_old_rtl,ssw_top,10167,6_final,-5.4,,-1.0,0,,,,closure_833.rst
top_833_egress,ssw_top,10967,6_final,10.1,,8.6,0,,,,closure_833.rst
top_833_guard8,ssw_top,10967,6_final,15.9,,7.0,0,,,,closure_833.rst
flat_833_guard8,flat,,6_final,7.7,,-0.4,,,,,closure_833.rst
flat_833_estimates,flat,,6_final,-2.4,,3.7,,,,,closure_833.rst
flat_833_rvt_tree,flat,,6_final,0.0,,5.0,,,,,closure_833.rst
slice_833_t2,ssw_slice,15654,6_final,16.4,,11.6,0,,,,closure_833.rst
core_833_t2,ssw_core,39538,6_final,9.6,,10.9,0,,,,closure_833.rst
top_833_guard_ports,ssw_top,,6_final,3.7,,1.3,,,,,eco_stage.rst
flat_833_guard_ports,flat,,6_final,-3.4,-11.0,1.8,,,,,eco_stage.rst
top_833_setup_guard12,ssw_top,,6_final,12.8,,1.4,,,,,eco_stage.rst
flat_833_setup_guard12,flat,,6_final,6.1,0.0,1.8,,,,,eco_stage.rst
release_1_3_slice,ssw_slice,15650,6_final,16.4,,11.6,0,3236.3,18593,,release_1_3.rst
release_1_3_core,ssw_core,39538,6_final,9.6,,10.9,0,8097.7,52857,,release_1_3.rst
release_1_3_top,ssw_top,10988,6_final,12.8,,1.4,0,2860.7,17906,,release_1_3.rst
release_1_3_flat,flat,,6_final,6.1,0.0,1.8,,,,,release_1_3.rst
arb_core_8e3af96,ssw_core,42124,5_1_grt,,,,3,,,,arbitration_repair.rst
arb_core_395b6cc,ssw_core,39831,5_1_grt,,,,7,,,,arbitration_repair.rst
arb_core_81e2e29,ssw_core,42603,5_1_grt,,,,8,,,,arbitration_repair.rst
arb_core_81e2e29_m2_020,ssw_core,42603,5_1_grt,,,,3,,,,arbitration_repair.rst
arb_core_2028c86_m2_020,ssw_core,42666,5_1_grt,,,,37,,,,arbitration_repair.rst
arb_core_2028c86_m2_015,ssw_core,42666,5_1_grt,,,,18,,,,arbitration_repair.rst
arb_core_965dcaf,ssw_core,42666,6_final,-4.6,,9.4,61,8689.3,58326,,arbitration_repair.rst
arb_core_965dcaf_no_repair,ssw_core,42666,5_route,-5.3,,2.4,61,,,,arbitration_repair.rst
arb_core_965dcaf_port_guards,ssw_core,42666,6_final,-6.4,,2.1,61,,,,arbitration_repair.rst
arb_core_965dcaf_inputs_rounds,ssw_core,42666,6_final,-4.3,,10.8,61,,,,arbitration_repair.rst
arb_core_965dcaf_inputs,ssw_core,42666,6_final,1.1,,2.3,61,,,,arbitration_repair.rst
arb_core_claims_via_pointer,ssw_core,42271,6_final,-20.7,,,22,,,,arbitration_repair.rst
arb_f70ed3b_slice,ssw_slice,15650,6_final,16.4,,11.6,0,3236.3,18593,,arbitration_repair.rst
arb_f70ed3b_core,ssw_core,42666,6_final,1.1,,2.3,61,8635.4,57627,,arbitration_repair.rst
arb_f70ed3b_top,ssw_top,10988,6_final,17.1,,4.5,2,2929.6,18673,,arbitration_repair.rst
arb_f70ed3b_flat,flat,,6_final,-0.4,-0.4,-10.2,,,,,arbitration_repair.rst
claims_fc384c0_core,ssw_core,42753,6_final,-70.5,,,,,,,claims_repair.rst
claims_a8c1ae2_core_noround,ssw_core,43729,6_final,-9.3,-28.0,7.3,234,,,,claims_repair.rst
claims_85e5743_slice,ssw_slice,15650,6_final,16.4,,11.6,0,3236.3,18593,,claims_repair.rst
claims_85e5743_core,ssw_core,43729,6_final,4.0,,7.4,234,8947.8,60390,,claims_repair.rst
claims_85e5743_top,ssw_top,10988,6_final,30.0,,3.0,0,2857.1,17785,,claims_repair.rst
claims_85e5743_flat,flat,,6_final,4.7,0.0,3.1,,,,107.4,claims_repair.rst
kept_a0ed016_core,ssw_core,43273,6_final,0.6,,9.5,5,,,,kept_ports.rst
kept_2430625_core_round1,ssw_core,43603,6_final,-9.7,,,765,,,,kept_ports.rst
kept_2430625_core_rounds3,ssw_core,43603,6_final,6.4,,-0.6,765,,,,kept_ports.rst
kept_1475e6f_slice,ssw_slice,15650,6_final,16.4,,11.6,0,3236.3,18593,,kept_ports.rst
kept_1475e6f_core,ssw_core,43603,6_final,12.1,,0.4,765,8869.0,58232,,kept_ports.rst
single_1165068_slice,ssw_slice,15650,6_final,16.4,,11.6,0,3236.3,18593,,single_signoff.rst
single_1165068_core,ssw_core,43603,6_final,12.1,,0.4,765,8869.0,58232,,single_signoff.rst
single_1165068_top,ssw_top,10988,6_final,27.7,,6.2,,2873.4,17914,,single_signoff.rst
