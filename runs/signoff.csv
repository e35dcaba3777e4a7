name,figure,value
brambling,bench_frame_latency_cycles,1672
brambling,bench_virus_from_ns,1.57756e+07
brambling,bench_virus_to_ns,1.57929e+07
brambling,cell_area_um2,1.19115e+06
brambling,core_area_um2,7.39091e+06
brambling,die_area_um2,1.21571e+07
brambling,excepted_endpoints,806
brambling,exceptions,15
brambling,hold_slack_ns,-0.117531
brambling,max_delays_ns,10
brambling,period_ns,10
brambling,power_mw,489.211
brambling,setup_slack_ns,-2.51939
brambling,synth_cells,92971
brambling,timed_endpoints,47599
brambling,wire_length_um,4.85113e+06
brambling_crc,bench_frame_latency_cycles,1672
brambling_crc,bench_virus_from_ns,1.57756e+07
brambling_crc,bench_virus_to_ns,1.57929e+07
brambling_crc,cell_area_um2,1.21262e+06
brambling_crc,core_area_um2,7.39091e+06
brambling_crc,die_area_um2,1.21571e+07
brambling_crc,excepted_endpoints,870
brambling_crc,exceptions,15
brambling_crc,hold_slack_ns,0.065768
brambling_crc,max_delays_ns,10
brambling_crc,period_ns,10
brambling_crc,power_mw,489.813
brambling_crc,setup_slack_ns,0.131091
brambling_crc,synth_cells,94372
brambling_crc,timed_endpoints,48047
brambling_crc,wire_length_um,5.03965e+06
brambling_spi,bench_frame_latency_cycles,1672
brambling_spi,bench_virus_from_ns,1.57756e+07
brambling_spi,bench_virus_to_ns,1.57929e+07
brambling_spi,cell_area_um2,1.21261e+06
brambling_spi,core_area_um2,7.39091e+06
brambling_spi,die_area_um2,1.21571e+07
brambling_spi,excepted_endpoints,870
brambling_spi,exceptions,15
brambling_spi,hold_slack_ns,0.091698
brambling_spi,max_delays_ns,10
brambling_spi,period_ns,10
brambling_spi,power_mw,489.813
brambling_spi,setup_slack_ns,0.128876
brambling_spi,synth_cells,93977
brambling_spi,timed_endpoints,48047
brambling_spi,wire_length_um,5.04098e+06
