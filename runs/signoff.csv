name,figure,value
umbriel_lane_tile,bench_symbol_cycles,6383
umbriel_lane_tile,cell_area_um2,380726
umbriel_lane_tile,core_area_um2,658573
umbriel_lane_tile,die_area_um2,882397
umbriel_lane_tile,excepted_endpoints,0
umbriel_lane_tile,exceptions,5
umbriel_lane_tile,hold_slack_ns,0.100147
umbriel_lane_tile,period_ns,7.8125
umbriel_lane_tile,power_mw,27.1327
umbriel_lane_tile,setup_slack_ns,0.557838
umbriel_lane_tile,synth_cells,21244
umbriel_lane_tile,timed_endpoints,13602
umbriel_lane_tile,wire_length_um,1.07121e+06
umbriel_pcr,bench_symbol_cycles,2916
umbriel_pcr,cell_area_um2,2.77626e+06
umbriel_pcr,core_area_um2,5.35044e+06
umbriel_pcr,die_area_um2,5.45127e+06
umbriel_pcr,excepted_endpoints,592
umbriel_pcr,exceptions,10
umbriel_pcr,hold_slack_ns,0.109951
umbriel_pcr,max_delays_ns,7.8125
umbriel_pcr,period_ns,7.8125
umbriel_pcr,power_mw,135.518
umbriel_pcr,setup_slack_ns,0.305083
umbriel_pcr,synth_cells,142645
umbriel_pcr,timed_endpoints,101794
umbriel_pcr,wire_length_um,7.64816e+06
umbriel_pcr12,bench_symbol_cycles,6383
umbriel_pcr12,cell_area_um2,2.86102e+06
umbriel_pcr12,core_area_um2,1.16902e+07
umbriel_pcr12,die_area_um2,1.1839e+07
umbriel_pcr12,excepted_endpoints,296
umbriel_pcr12,exceptions,10
umbriel_pcr12,hold_slack_ns,0.079164
umbriel_pcr12,max_delays_ns,7.8125
umbriel_pcr12,period_ns,7.8125
umbriel_pcr12,power_mw,294.23
umbriel_pcr12,setup_slack_ns,0.054635
umbriel_pcr12,synth_cells,139601
umbriel_pcr12,timed_endpoints,105905
umbriel_pcr12,wire_length_um,1.08873e+07
umbriel_pcr_eco,bench_symbol_cycles,2916
umbriel_pcr_eco,cell_area_um2,2.77626e+06
umbriel_pcr_eco,core_area_um2,5.35044e+06
umbriel_pcr_eco,die_area_um2,5.45127e+06
umbriel_pcr_eco,excepted_endpoints,592
umbriel_pcr_eco,exceptions,10
umbriel_pcr_eco,hold_slack_ns,0.109951
umbriel_pcr_eco,max_delays_ns,7.8125
umbriel_pcr_eco,period_ns,7.8125
umbriel_pcr_eco,power_mw,135.518
umbriel_pcr_eco,setup_slack_ns,0.305083
umbriel_pcr_eco,synth_cells,142645
umbriel_pcr_eco,timed_endpoints,101794
umbriel_pcr_eco,wire_length_um,7.64816e+06
