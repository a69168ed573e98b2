name,figure,value
celery_hsum,bench_fundamentals,2048
celery_hsum,bench_harmonic_cycles,8432
celery_hsum,bench_lanes,4
celery_hsum,bench_plane_cycles,62465
celery_hsum,bench_plane_points,3840
celery_hsum,bench_taps,64
celery_hsum,cell_area_um2,12088.6
celery_hsum,core_area_um2,37171.1
celery_hsum,correlator_efficiency_pct,98.3591
celery_hsum,die_area_um2,38900.4
celery_hsum,excepted_endpoints,4086
celery_hsum,exceptions,19
celery_hsum,harmonic_efficiency_pct,97.1537
celery_hsum,hold_slack_ns,0.011808
celery_hsum,max_delays_ns,1
celery_hsum,period_ns,1
celery_hsum,power_mw,63.5889
celery_hsum,setup_slack_ns,0.002042
celery_hsum,synth_cells,74188
celery_hsum,timed_endpoints,52813
celery_hsum,wire_length_um,486788
celery_hsum_eco1,bench_fundamentals,2048
celery_hsum_eco1,bench_harmonic_cycles,8432
celery_hsum_eco1,bench_lanes,4
celery_hsum_eco1,bench_plane_cycles,62465
celery_hsum_eco1,bench_plane_points,3840
celery_hsum_eco1,bench_taps,64
celery_hsum_eco1,cell_area_um2,12182.6
celery_hsum_eco1,core_area_um2,37171.1
celery_hsum_eco1,correlator_efficiency_pct,98.3591
celery_hsum_eco1,die_area_um2,38900.4
celery_hsum_eco1,excepted_endpoints,4086
celery_hsum_eco1,exceptions,19
celery_hsum_eco1,harmonic_efficiency_pct,97.1537
celery_hsum_eco1,hold_slack_ns,0.003217
celery_hsum_eco1,max_delays_ns,1
celery_hsum_eco1,period_ns,1
celery_hsum_eco1,power_mw,95.8931
celery_hsum_eco1,setup_slack_ns,0.001978
celery_hsum_eco1,synth_cells,74684
celery_hsum_eco1,timed_endpoints,52791
celery_hsum_eco1,wire_length_um,486475
