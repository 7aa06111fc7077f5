name,figure,value
echo_canceller,bench_cycles,8000
echo_canceller,bench_pair_samples_per_cycle,1
echo_canceller,bench_symbol_to_dac_cycles,5
echo_canceller,cell_area_um2,2495.29
echo_canceller,core_area_um2,108212
echo_canceller,die_area_um2,109792
echo_canceller,excepted_endpoints,1288
echo_canceller,exceptions,14
echo_canceller,hold_slack_ns,0.014788
echo_canceller,logic_power_mw,3.46801
echo_canceller,max_delays_ns,10.937
echo_canceller,period_ns,0.937
echo_canceller,power_mw,175.368
echo_canceller,setup_slack_ns,0.034564
echo_canceller,synth_cells,11211
echo_canceller,timed_endpoints,11426
echo_canceller,wire_length_um,216511
echo_canceller-eco,bench_cycles,8000
echo_canceller-eco,bench_pair_samples_per_cycle,1
echo_canceller-eco,bench_symbol_to_dac_cycles,5
echo_canceller-eco,cell_area_um2,2495.29
echo_canceller-eco,core_area_um2,108212
echo_canceller-eco,die_area_um2,109792
echo_canceller-eco,excepted_endpoints,1288
echo_canceller-eco,exceptions,14
echo_canceller-eco,hold_slack_ns,0.014788
echo_canceller-eco,logic_power_mw,3.46587
echo_canceller-eco,max_delays_ns,10.937
echo_canceller-eco,period_ns,0.937
echo_canceller-eco,power_mw,175.766
echo_canceller-eco,setup_slack_ns,0.034564
echo_canceller-eco,synth_cells,11211
echo_canceller-eco,timed_endpoints,11426
echo_canceller-eco,top_layout_changes,0
echo_canceller-eco,wire_length_um,216511
far_echo,bench_cycles,8000
far_echo,bench_pair_samples_per_cycle,1
far_echo,bench_symbol_to_dac_cycles,5
far_echo,cell_area_um2,4895.7
far_echo,core_area_um2,12573.2
far_echo,die_area_um2,13099
far_echo,excepted_endpoints,0
far_echo,exceptions,4
far_echo,hold_slack_ns,0.011466
far_echo,logic_power_mw,14.7253
far_echo,period_ns,0.937
far_echo,power_mw,89.0246
far_echo,setup_slack_ns,0.029868
far_echo,synth_cells,32955
far_echo,timed_endpoints,13294
far_echo,wire_length_um,223819
pair_slice,bench_cycles,8000
pair_slice,bench_pair_samples_per_cycle,1
pair_slice,bench_symbol_to_dac_cycles,5
pair_slice,cell_area_um2,6286.23
pair_slice,core_area_um2,14369.5
pair_slice,die_area_um2,14908.9
pair_slice,excepted_endpoints,0
pair_slice,exceptions,4
pair_slice,hold_slack_ns,0.012745
pair_slice,logic_power_mw,18.8666
pair_slice,period_ns,0.937
pair_slice,power_mw,85.3056
pair_slice,setup_slack_ns,0.012014
pair_slice,synth_cells,41914
pair_slice,timed_endpoints,16972
pair_slice,wire_length_um,329306
pair_slice-eco,bench_cycles,8000
pair_slice-eco,bench_pair_samples_per_cycle,1
pair_slice-eco,bench_symbol_to_dac_cycles,5
pair_slice-eco,cell_area_um2,6291.77
pair_slice-eco,cells_added_or_moved,48
pair_slice-eco,core_area_um2,14369.5
pair_slice-eco,die_area_um2,14908.9
pair_slice-eco,excepted_endpoints,0
pair_slice-eco,exceptions,4
pair_slice-eco,hold_slack_ns,0.012745
pair_slice-eco,logic_power_mw,18.9013
pair_slice-eco,period_ns,0.937
pair_slice-eco,power_mw,85.3418
pair_slice-eco,setup_slack_ns,0.012029
pair_slice-eco,synth_cells,41963
pair_slice-eco,timed_endpoints,16996
pair_slice-eco,wire_length_um,329878
