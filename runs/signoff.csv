name,figure,value
umbriel_pcr,bench_symbol_cycles,2916
umbriel_pcr,cell_area_um2,2.75533e+06
umbriel_pcr,core_area_um2,5.35044e+06
umbriel_pcr,die_area_um2,5.45127e+06
umbriel_pcr,excepted_endpoints,592
umbriel_pcr,exceptions,10
umbriel_pcr,hold_slack_ns,0.109896
umbriel_pcr,max_delays_ns,7.8125
umbriel_pcr,period_ns,7.8125
umbriel_pcr,power_mw,135.149
umbriel_pcr,setup_slack_ns,0.30044
umbriel_pcr,synth_cells,143364
umbriel_pcr,timed_endpoints,101629
umbriel_pcr,wire_length_um,7.43397e+06
