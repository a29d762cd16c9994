run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
grid_rails_under_m8,pdn,,,,,,,pdn_grid.rst
test_controls_stand_in_units,place,-1186.7,-4557230.0,,,,,test_controls.rst
full_rtl_1_abc_909,place,-157.2,-524668.3,-14.9,,,12322.4,place_full_rtl.rst
full_rtl_2_buffers_removed,place,-342.0,-1849931.1,6.7,,,11930.9,place_full_rtl.rst
full_rtl_3_abc_744,place,-380.4,-1468640.1,6.9,,,12302.5,place_full_rtl.rst
full_rtl_4_repeated_repair,place,-177.8,-112019.0,2.8,,,11273.2,place_full_rtl.rst
full_rtl_5_deep_paths_cut,place,0.0,0.0,-2.2,,,11536.1,place_full_rtl.rst
full_rtl_6_units_reworked,place,0.0,0.0,-3.7,,,11630.8,place_full_rtl.rst
route_tags_at_channel_ends,global-route,,,,1599,,,route_full_rtl.rst
route_tags_at_north_end,global-route,,,,357,,,route_full_rtl.rst
route_grid_climbs_spaced,global-route,-267.4,-30400.1,-8.1,2,,,route_full_rtl.rst
signoff_1,signoff,-178.9,-28320.0,-11.4,,547,12268.5,route_full_rtl.rst
grid_trial_first_grid,grid-trial,,,,,,,route_full_rtl.rst
grid_trial_8_rows_tags_0p12,grid-trial,,,,,,,route_full_rtl.rst
grid_trial_8_rows_tags_0p312,grid-trial,,,,,,,route_full_rtl.rst
route_two_repair_rounds,global-route,-212.8,-9756.6,10.1,0,,,route_full_rtl.rst
signoff_2_clean_checkout,signoff,-197.4,-11830.0,1.9,,0,12371.8,route_full_rtl.rst
place_frozen_rtl_channel_cap,place,0.1,,,,,,closure.rst
eco_trial_clean_routed_database,eco,-4.3,-4553.5,5.3,,,,closure.rst
closure_rtl_8ffceeb_first_repair,global-route,-281.5,-12928.4,,,,,closure.rst
closure_rtl_4e6a503_gpl_probe,global-place,,,,5149,,,closure.rst
closure_rtl_b9df8d0_spread_probe,global-place,,,,5656,,,closure.rst
closure_run_be0ecca_groute,global-route,-1770.6,,-58.1,7222,,,closure.rst
closure_rtl_probe_no_channel_cap,global-place,,,,85160,,,closure.rst
closure_run_03b9064_groute_adjust_0p15,global-route,-857.2,,-165.4,118,,,closure.rst
closure_run_03b9064_groute_guides,global-route,-857.2,,-165.4,118,,,closure.rst
gpl_probe_as_flow_5pass,global-place,,,,454,,,closure.rst
gpl_probe_routability_5pass,global-place,,,,100,,,closure.rst
gpl_probe_junction_cap45_routability_5pass,global-place,,,,9773,,,closure.rst
gpl_probe_west_cap50_5pass,global-place,,,,711,,,closure.rst
gpl_probe_west_cap45_routability_5pass,global-place,,,,45,,,closure.rst
closure_run_a64866b_groute,global-route,-534.9,,-157.6,3,,,closure.rst
closure_run_a64866b_groute_repair,global-route,-269.5,-20497.0,,3,,,closure.rst
grt_probe_routability,global-route,-573.0,,-138.0,0,,,closure.rst
grt_probe_west_cap_routability,global-route,-426.3,,-149.5,1,,,closure.rst
grt_probe_west_cap_routability_timing,global-route,-43.7,,-5.4,0,,,closure.rst
grt_probe_routability_timing,global-route,-58.2,,-1.7,0,,,closure.rst
closure_run_bb7cee5_cts,cts,0.2,,3.5,,,,closure.rst
closure_run_bb7cee5_groute,global-route,-43.7,-14801.8,-5.4,0,,,closure.rst
closure_run_bb7cee5_groute_repair,global-route,-23.0,,-3.2,0,,,closure.rst
closure_run_bb7cee5_droute,route,-52.6,-677.0,-0.2,,3,,closure.rst
closure_run_bb7cee5_eco_repair,eco,0.1,,5.0,,,,closure.rst
closure_run_bb7cee5_eco_route,eco,-26.5,-173.5,5.7,,0,,closure.rst
closure_run_bb7cee5_signoff,signoff,-26.5,-173.5,2.3,,0,,closure.rst
release_run_5495a82_groute,global-route,-54.3,,-17.5,0,,,closure.rst
release_run_5495a82_groute_repair,global-route,-21.8,,-2.0,0,,,closure.rst
release_run_5495a82_droute,route,-43.1,-1860.0,-1.1,,3,,closure.rst
release_run_5495a82_eco_route,eco,-58.3,-1333.0,4.4,,3,,closure.rst
release_run_5495a82_swap,eco,5.1,0.0,4.4,,3,,closure.rst
release_run_5495a82_signoff,signoff,5.1,,-3.9,,36960,13930.9,closure.rst
release_run_f1a4060_eco_route,eco,-61.1,-1883.2,2.8,,3,,closure.rst
release_run_f1a4060_swap,eco,5.3,0.0,2.8,,3,,closure.rst
release_run_f1a4060_signoff,signoff,5.9,,-4.1,,3,13962.8,closure.rst
release_run_routed_incremental_repair,eco,5.4,0.0,2.4,,0,,closure.rst
release_run_routed_incremental_repair_signoff,signoff,5.4,,2.4,,0,13915.7,closure.rst
release_run_2_eee4cd7_grt,global-route,-19.3,,-3.5,0,,,closure.rst
release_run_2_eee4cd7_route,route,,,,,3,,closure.rst
release_run_2_eee4cd7_eco_swap,eco,-31.5,-846.9,1.8,,0,,closure.rst
release_run_2_e2d92ea_eco_swap,eco,5.2,0.0,3.0,,0,,closure.rst
release_run_2_e2d92ea_signoff,signoff,5.2,,3.0,,0,14038.7,closure.rst
release_run_3_13658dc_cts,cts,0.0,,9.0,,,,closure.rst
release_run_3_13658dc_grt,grt,-27.8,-1113.2,-6.1,0,,,closure.rst
release_run_3_13658dc_signoff,signoff,-24.1,-24.1,4.1,,0,14015.9,closure.rst
release_run_3_dd814d7_eco_swap,eco,-5.7,-5.7,4.1,,0,,closure.rst
release_run_3_dd814d7_signoff,signoff,-5.7,-5.7,4.1,,0,,closure.rst
release_run_3_26c2a42_eco_swap,eco,5.5,0.0,4.1,,0,,closure.rst
release_run_3_26c2a42_signoff,signoff,5.5,0.0,4.1,,0,14018.2,closure.rst
release_1_0_e2a44c4_place,place,0.4,,,,,,closure.rst
release_1_0_e2a44c4_cts,cts,0.0,,9.0,,,,closure.rst
release_1_0_e2a44c4_grt,grt,-27.8,-1113.2,-6.1,0,,,closure.rst
release_1_0_e2a44c4_route,route,,,,,3,,closure.rst
release_1_0_e2a44c4_eco_swap,eco,5.5,0.0,4.1,,0,,closure.rst
release_1_0_e2a44c4_signoff,signoff,5.5,0.0,4.1,,0,14018.2,closure.rst
utilization_probe_fractional_drive_place,place,-76.9,,,,,,closure.rst
utilization_probe_fractional_drive_cts,cts,-77.5,,1.0,,,,closure.rst
utilization_probe_fractional_drive_grt,grt,-114.3,,-3.3,,,,closure.rst
release_1_0_second_machine_cts,cts,0.2,,4.4,,,,README.md
release_1_0_second_machine_grt,grt,-15.5,,2.7,,,,README.md
release_1_0_second_machine_route,route,-59.9,,,,,,README.md
release_1_0_second_machine_signoff,signoff,5.3,,5.3,,1,,README.md
repeat_cts_from_release_1_0_place,cts,0.0,,9.0,,,,area.rst
release_1_1_combined_place,place,0.3,,,,,10347.6,area.rst
release_1_1_combined_cts,cts,-15.7,,-19.6,,,12807.2,area.rst
release_1_1_combined_grt,global-route,-56.3,,-36.5,,,,area.rst
release_1_1_cts_gates_direct,cts,,,,,,,area.rst
release_1_1_cts_no_insertion_delay,cts,,,,,,,area.rst
ci_3386d72_global_place,global-place,,,,,,10324.0,area.rst
release_1_1_cts_one_tree_gates_direct,cts,,,,,,,area.rst
copied_gates_4ee2d27_route,final,-23.1,-106.3,5.7,,0,12180,area.rst
copied_gates_two_delay_rounds_70b6019_trial,global-route,-24.4,,4.3,,,,area.rst
rehearsal_2593192_cts_est0104,cts,0.2,,,,,,commit_record.rst
rehearsal_2593192_global_route,global-route,-36.4,-992.9,-0.6,,,,commit_record.rst
commit_record_3b4e9ad_floorplan,floorplan,,,,,,10322.8,commit_record.rst
commit_record_3b4e9ad_cts,cts,0.1,,9.2,,,,commit_record.rst
commit_record_3b4e9ad_global_route,global-route,-24.5,-1127.7,4.2,,,,commit_record.rst
commit_record_3b4e9ad_routed,route,-44.6,-157.5,0.3,,1,,commit_record.rst
commit_record_3b4e9ad_routed_repair,eco,-15.7,-29.1,3.7,,0,,commit_record.rst
commit_record_3b4e9ad_final_signoff_fail,final,-15.7,-29.1,3.7,,0,,commit_record.rst
commit_record_ba07196_closing_stage,eco-close,6.5,0.0,3.7,,0,,commit_record.rst
commit_record_ba07196_signoff_pass,final,6.5,0.0,3.7,,0,12248.0,commit_record.rst
from_scratch_9e88167_oom,route,-24.5,,4.2,,,,commit_record.rst
from_scratch_9e88167_routed,route,-41.4,-92.8,0.2,,1,,commit_record.rst
