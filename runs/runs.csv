run,level,rtl,stage,synth_cells,placed_cells,slvt_pct,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,record
r01,kve_slice,218def5,place,19529,20919,0.0,56.8,102.4,0.0,-6.4,,,3594.4,r01_slice_first_placement.rst
r02,boreray_kve,bfbb60a,place,49374,54897,10.7,90.1,-96.6,-3361.6,7.4,,,8435.6,r02_top_crc_depth.rst
r02,boreray_kve,bfbb60a,groute,49374,54897,10.7,90.1,-102.2,-3918.8,,439,,8435.6,r02_top_crc_depth.rst
r03,boreray_kve,fe2c1b7,place,40658,44299,1.0,88.6,73.0,0.0,-5.2,,,6973.5,r03_top_global_route.rst
r03,boreray_kve,fe2c1b7,groute,40658,44299,1.0,88.6,49.4,0.0,,112,,6973.5,r03_top_global_route.rst
r04,kve_slice,4ec2c86,place,19121,20365,0.1,56.8,220.9,0.0,-6.4,,,3558.4,r04_top_unit_order.rst
r04,kve_slice,4ec2c86,groute,19121,20365,0.1,56.8,212.7,0.0,,0,,3558.4,r04_top_unit_order.rst
r04,boreray_kve,fe2c1b7,groute,40658,44099,2.8,88.5,82.8,0.0,,2,,6916.1,r04_top_unit_order.rst
r05,boreray_kve,4ec2c86,place,40789,44234,2.4,88.5,80.0,0.0,-6.1,,,6933.0,r04_top_unit_order.rst
r05,boreray_kve,4ec2c86,groute,40789,44234,2.4,88.5,40.3,0.0,,120,,6933.0,r04_top_unit_order.rst
r06,kve_slice,9cf7752,place,19121,20365,0.1,56.8,220.9,0.0,-6.4,,,3558.4,r06_top_port_rows.rst
r06,boreray_kve,9cf7752,place,40789,44430,2.7,88.6,-104.9,-104.9,-6.6,,,6945.3,r06_top_port_rows.rst
r06,boreray_kve,9cf7752,groute,40789,44430,2.7,88.6,26.2,0.0,,15,,6945.3,r06_top_port_rows.rst
r07,kve_slice,4f660c5,place,19121,20365,0.1,56.8,220.9,0.0,-6.4,,,3558.4,r06_top_port_rows.rst
r07,boreray_kve,4f660c5,place,40465,44094,0.4,88.6,98.7,0.0,-5.0,,,7002.4,r06_top_port_rows.rst
r07,boreray_kve,4f660c5,groute,40465,44094,0.4,88.6,64.4,0.0,,14,,7002.4,r06_top_port_rows.rst
r08,kve_slice,f2bb69e,cts,19116,21187,0.0,57.4,195.3,0.0,9.8,,,3667.8,r08_slice_route.rst
r08,kve_slice,f2bb69e,groute,19116,21460,0.1,57.5,204.0,0.0,10.8,0,,3692.5,r08_slice_route.rst
r08,kve_slice,f2bb69e,route,19116,21460,0.1,57.5,215.7,0.0,9.1,,0,3692.5,r08_slice_route.rst
r08,kve_slice,f2bb69e,signoff,19116,21460,0.1,57.5,222.4,0.0,-54.5,,30,3692.5,r08_slice_route.rst
r09,kve_slice,fcd41da,place,19116,20785,0.0,57.1,190.6,0.0,3.1,,,3603.0,r09_slice_signoff_fixes.rst
r09,kve_slice,fcd41da,cts,19116,21495,0.0,57.5,167.6,0.0,9.8,,,3686.2,r09_slice_signoff_fixes.rst
r09,kve_slice,fcd41da,groute,19116,21769,0.0,57.6,149.5,0.0,10.4,0,,3712.4,r09_slice_signoff_fixes.rst
r09,kve_slice,fcd41da,route,19116,21769,0.0,57.6,170.2,0.0,10.9,,0,3712.4,r09_slice_signoff_fixes.rst
r09,kve_slice,fcd41da,signoff,19116,21769,0.0,57.6,179.5,0.0,11.7,,0,3712.4,r09_slice_signoff_fixes.rst
r10,kve_slice,e7f82d9,place,19108,20820,0.1,57.0,211.6,0.0,1.9,,,3599.6,r10_slice_grid.rst
r10,kve_slice,e7f82d9,cts,19108,21529,0.1,57.5,180.8,0.0,10.1,,,3690.4,r10_slice_grid.rst
r10,kve_slice,e7f82d9,groute,19108,21773,0.1,57.6,181.1,0.0,13.5,0,,3707.2,r10_slice_grid.rst
r10,kve_slice,e7f82d9,route,19108,21773,0.1,57.6,189.5,0.0,12.9,,0,3707.2,r10_slice_grid.rst
r10,kve_slice,e7f82d9,signoff,19108,21773,0.1,57.6,210.0,0.0,11.2,,0,3707.2,r10_slice_grid.rst
r11,boreray_kve,8541f53,place,42282,46252,0.4,88.9,115.3,0.0,5.7,,,7275.4,r11_top_route.rst
r11,boreray_kve,8541f53,cts,42282,47533,0.3,89.1,63.8,0.0,8.3,,,7429.8,r11_top_route.rst
r11,boreray_kve,8541f53,groute,42282,48165,0.3,89.1,48.6,0.0,10.8,0,,7484.7,r11_top_route.rst
r11,boreray_kve,8541f53,route,42282,48165,0.3,89.1,65.6,0.0,9.1,,0,7484.7,r11_top_route.rst
r12,boreray_kve,8541f53,signoff,42276,48165,0.3,89.1,67.5,0.0,-15.9,,785958,7484.7,r12_top_signoff.rst
r13,boreray_kve,8541f53,place,42276,46380,2.4,88.9,-25.8,-25.8,5.6,,,7270.7,r13_top_rebuilt.rst
r13,boreray_kve,8541f53,cts,42276,47545,4.2,89.1,-3.9,-3.9,8.3,,,7470.1,r13_top_rebuilt.rst
r13,boreray_kve,8541f53,groute,42276,48613,4.0,89.2,41.5,0.0,11.6,0,,7555.7,r13_top_rebuilt.rst
r13,boreray_kve,8541f53,route,42276,48613,4.0,89.2,63.9,0.0,11.1,,0,7555.7,r13_top_rebuilt.rst
r13,boreray_kve,8541f53,signoff,42276,48613,4.0,89.2,,,-21.6,,,7555.7,r13_top_rebuilt.rst
r13b,boreray_kve,8541f53,route,42276,48682,3.3,89.2,64.2,0.0,11.2,0,0,7550.4,r13_top_rebuilt.rst
r13b,boreray_kve,8541f53,signoff,42276,48682,3.3,89.2,,,-1.3,,,7550.4,r13_top_rebuilt.rst
r14,kve_slice,99324df,signoff,19108,21773,0.1,57.6,210.0,0.0,11.2,,0,3707.2,r14_slice_signoff_pass.rst
r15,kve_slice,dfa7a53,signoff,19108,21773,0.1,57.6,210.0,0.0,11.2,,0,3707.2,r15_top_eco_and_whole_run.rst
r15,boreray_kve,dfa7a53,eco,42276,48684,3.3,89.2,64.2,0.0,11.2,0,0,7550.6,r15_top_eco_and_whole_run.rst
r15,boreray_kve,dfa7a53,signoff,42276,48684,3.3,89.2,106.2,,10.5,,,7550.6,r15_top_eco_and_whole_run.rst
r16,boreray_kve,da40eee,final,42425,48775,3.3,89.2,59.1,0.0,10.1,0,0,7528.3,r15_top_eco_and_whole_run.rst
r16,boreray_kve,da40eee,signoff,42425,48775,3.3,89.2,76.7,,9.5,,0,7528.3,r15_top_eco_and_whole_run.rst
r17,boreray_kve,5bad7b2,final,,49290,3.1,89.2,28.4,0.0,12.0,0,0,7578.5,r15_top_eco_and_whole_run.rst
r17,boreray_kve,5bad7b2,signoff,,49290,3.1,89.2,28.6,,2.9,,,7578.5,r15_top_eco_and_whole_run.rst
r18,kve_slice,67e9a0a,signoff,19108,21773,0.1,57.6,210.0,0.0,11.2,0,0,3707.2,r18_clean_signoff.rst
r18,boreray_kve,67e9a0a,signoff,42573,49290,3.1,89.2,28.6,0.0,2.9,0,0,7578.5,r18_clean_signoff.rst
r20,boreray_kve,82dd25d,final,42573,48776,3.3,89.2,43.8,0.0,12.6,0,0,7539.3,r20_ring_scan_clock.rst
r20,boreray_kve,82dd25d,signoff,42573,48776,3.3,89.2,46.0,,12.0,,,7539.3,r20_ring_scan_clock.rst
r21,kve_slice,2a77ad3,signoff,19108,21773,0.1,57.6,210.0,0.0,11.2,0,0,3707.2,r21_clean_signoff.rst
r21,boreray_kve,2a77ad3,signoff,42573,48776,3.3,89.2,46.0,0.0,12.0,0,0,7539.3,r21_clean_signoff.rst
r22,kve_slice,5dd5403,signoff,19108,21709,0.1,57.7,189.3,0.0,11.7,0,,3715.6,r22_clock_trunk_slew.rst
r22,boreray_kve,5dd5403,final,42573,49448,3.8,89.2,51.5,0.0,12.1,0,,7570.5,r22_clock_trunk_slew.rst
r22,boreray_kve,5dd5403,signoff,42573,49448,3.8,89.2,70.0,,10.7,,,7570.5,r22_clock_trunk_slew.rst
r23,kve_slice,97d7ad3,signoff,19108,21709,0.1,57.7,189.3,0.0,11.7,0,0,3715.6,r23_release.rst
r23,boreray_kve,97d7ad3,signoff,42797,49961,4.1,89.3,57.9,0.0,8.5,0,0,7625.7,r23_release.rst
r24,boreray_kve,97d7ad3,final,,49407,3.8,89.2,19.1,0.0,9.8,0,,7573.9,r24_views_and_test_modes.rst
r24,boreray_kve,97d7ad3,signoff_timing,,49407,3.8,89.2,33.8,,9.6,,,7573.9,r24_views_and_test_modes.rst
r25,kve_slice,97d7ad3,signoff,19108,21709,0.1,57.7,189.3,0.0,11.7,0,0,3715.6,r25_release.rst
r25,boreray_kve,97d7ad3,signoff,42797,49407,3.8,89.2,33.8,0.0,9.6,0,0,7573.9,r25_release.rst
r27,kve_slice,2565b3a,final,13166,16940,0.1,58.4,97.5,0.0,9.5,0,,3306.3,r27_clock_gates_in_layout.rst
r27,kve_slice,2565b3a,final,13166,15578,0.2,54.9,198.5,0.0,9.2,0,,3201.2,r27_clock_gates_in_layout.rst
r27,kve_slice,2565b3a,signoff_timing,13166,15578,0.2,54.9,209.7,0.0,8.6,,,3201.2,r27_clock_gates_in_layout.rst
r27,boreray_kve,2565b3a,cts,31071,43045,3.4,89.2,-166.6,-122707.9,3.7,,,7239.6,r27_clock_gates_in_layout.rst
r27,boreray_kve,2565b3a,final,31071,42638,3.4,89.1,-21.9,-29.2,8.3,0,,7120.5,r27_clock_gates_in_layout.rst
r27,boreray_kve,2565b3a,final,31071,39389,6.2,88.5,12.4,0.0,11.2,0,,6861.0,r27_clock_gates_in_layout.rst
r27,boreray_kve,2565b3a,signoff_timing,31071,39389,6.2,88.5,59.1,,9.7,,,6861.0,r27_clock_gates_in_layout.rst
r28,kve_slice,2565b3a,signoff,13161,15578,0.2,54.9,209.7,0.0,8.6,0,0,3201.2,r28_release.rst
r28,boreray_kve,2565b3a,signoff,31801,39389,6.2,88.5,59.1,0.0,9.7,0,0,6861.0,r28_release.rst
r29,kve_slice,ff74441,place,13166,14855,0.0,55.9,193.6,0.0,2.1,,,3070.6,r29_outline_spares_eco.rst
r29,kve_slice,ff74441,final,13166,16455,0.1,57.2,185.2,0.0,11.3,0,0,3299.8,r29_outline_spares_eco.rst
r29,boreray_kve,315f6c5,groute,,,,,-82.4,-343.1,33.8,0,,,r29_outline_spares_eco.rst
r29,boreray_kve,ff74441,place,31242,35714,0.8,88.2,96.1,0.0,5.0,,,6425.8,r29_outline_spares_eco.rst
r29,boreray_kve,ff74441,final,31242,40407,2.1,88.8,81.8,0.0,11.5,0,0,7001.6,r29_outline_spares_eco.rst
r30,kve_slice,ff74441,signoff,13161,16455,0.1,57.2,199.7,0.0,10.0,0,0,3299.8,r30_release.rst
r30,boreray_kve,ff74441,signoff,31236,40407,2.1,88.8,82.2,0.0,10.9,0,0,7001.6,r30_release.rst
r30,boreray_kve_eco,ff74441,signoff,31380,40407,2.1,88.8,82.9,0.0,10.9,0,0,7001.6,r30_release.rst
r31,kve_slice,ff74441,signoff,13161,16455,0.1,57.2,199.7,0.0,10.0,0,0,3299.8,r31_release.rst
r31,boreray_kve,ff74441,signoff,31236,40407,2.1,88.8,82.2,0.0,10.9,0,0,7001.6,r31_release.rst
r31,boreray_kve_rev_b,ff74441+rev_b,signoff,31115,40407,2.1,88.8,83.3,0.0,10.9,0,0,7001.6,r31_release.rst
r32,boreray_kve_1ghz,ff74441,probe,31236,40407,2.1,88.8,-10.5,-12.5,10.9,,,7001.6,r32_grade_closure.rst
r32,boreray_kve_1ghz,ff74441+rev_b,grade run 1 signoff timing,31385,41436,3.8,88.9,55.6,0.0,10.5,,,7092.1,r32_grade_closure.rst
r32,boreray_kve_1ghz,ff74441+rev_b,grade run 3 place,31385,36028,2.4,88.3,75.0,0.0,5.1,,,6494.6,r32_grade_closure.rst
r32,boreray_kve_1ghz,ff74441+rev_b,grade run 3 groute,31385,41673,3.9,88.9,13.7,0.0,10.5,0,,7091.0,r32_grade_closure.rst
r32,boreray_kve_1ghz,ff74441+rev_b,grade run 3 signoff,31385,41673,3.9,88.9,27.3,0.0,10.3,0,0,7091.0,r32_grade_closure.rst
r32,kve_slice_1ghz,ff74441,signoff,13161,16455,0.1,57.2,88.7,0.0,10.0,0,0,3299.8,r32_grade_closure.rst
r33,kve_slice_1ghz,ff74441,signoff,13161,16455,0.1,57.2,88.7,0.0,10.0,0,0,3299.8,r33_release.rst
r33,boreray_kve_1ghz,ff74441+rev_b,signoff,31385,41673,3.9,88.9,27.3,0.0,10.3,0,0,7091.0,r33_release.rst
r34,boreray_kve_row,ff74441+rev_b,row run 1 final,31115,42847,3.9,74.5,52.3,0.0,9.3,0,2,7222.4,r34_release.rst
r34,boreray_kve_row,ff74441+rev_b,row run 2 final,31115,43490,3.2,74.5,25.7,0.0,,0,0,7265.2,r34_release.rst
r34,boreray_kve_row,ff74441+rev_b,row run 3 final,31115,43221,5.5,74.5,93.6,0.0,5.2,0,0,7225.9,r34_release.rst
r34,boreray_kve_row,ff74441+rev_b,row run 3 signoff,31115,43221,5.5,74.5,100.8,0.0,-1.8,0,0,7225.9,r34_release.rst
r34,boreray_kve_row,ff74441+rev_b,row run 4 signoff,31115,43225,5.5,74.5,100.8,0.0,7.8,0,0,7226.2,r34_release.rst
r34,boreray_kve_row,ff74441+rev_b,signoff,31115,43466,5.4,74.5,100.8,0.0,7.8,0,0,7243.8,r34_release.rst
r35,boreray_kve_row,ff74441+rev_b,row run 6 cts,31115,40835,5.9,79.5,16.5,,8.5,64,,7114.7,r35_release.rst
r35,boreray_kve_row,ff74441+rev_b,row run 7 cts,31115,41502,6.6,79.5,29.9,,7.4,359,,7135.1,r35_release.rst
r35,boreray_kve_row,ff74441+rev_b,row run 8 groute,31115,46025,5.4,78.1,36.3,0.0,12.7,0,,7551.2,r35_release.rst
r35,boreray_kve_row,ff74441+rev_b,row run 9 signoff,31115,46025,5.4,78.1,66.4,0.0,11.7,0,,7551.2,r35_release.rst
r35,boreray_kve_row,ff74441+rev_b,row run 11 final,31115,46025,5.4,78.1,52.4,0.0,12.3,0,0,7551.2,r35_release.rst
r35,boreray_kve_row,ff74441+rev_b,signoff,31115,46025,5.4,78.1,62.9,0.0,11.7,0,0,7551.2,r35_release.rst
r36,boreray_kve,1d7f7fb,pins moved signoff,31319,41257,2.3,88.9,63.4,0.0,10.2,0,0,7119.6,r36_release.rst
r36,boreray_kve_rev_b,1d7f7fb+rev_b,pins moved signoff,31589,41257,2.3,88.9,63.8,0.0,10.2,0,0,7119.6,r36_release.rst
r36,boreray_kve_1ghz,1d7f7fb+rev_b,pins moved signoff,31293,41678,4.7,89.0,25.9,0.0,8.9,0,0,7132.6,r36_release.rst
r36,boreray_kve_row,1d7f7fb+rev_b,pins moved final,31115,45533,4.9,78.1,22.8,0.0,,0,0,7511.4,r36_release.rst
r36,boreray_kve_1ghz,9fd3f4a+rev_b,pins kept groute,31293,,,,,,,4,,,r36_release.rst
r36,boreray_kve_row,9fd3f4a+rev_b,pins kept groute,31115,,,,,,,2,,,r36_release.rst
r36,boreray_kve,9fd3f4a,pins kept signoff,31319,42383,4.0,89.0,114.7,0.0,11.8,0,0,7221.9,r36_release.rst
r36,kve_slice,1d7f7fb,signoff,13161,16455,0.1,57.2,199.7,0.0,10.0,0,0,3299.8,r36_release.rst
r36,boreray_kve,3cc21fb,signoff,31319,42157,2.1,89.0,45.7,0.0,9.6,0,0,7191.5,r36_release.rst
r36,boreray_kve_rev_b,3cc21fb+rev_b,signoff,31589,42157,2.1,89.0,45.8,0.0,9.6,0,0,7191.5,r36_release.rst
r36,kve_slice_1ghz,1d7f7fb,signoff,13161,16455,0.1,57.2,88.7,0.0,10.0,0,0,3299.8,r36_release.rst
r36,boreray_kve_1ghz,aea88ec+rev_b,signoff,31293,41661,4.5,89.0,65.4,0.0,10.4,0,0,7164.1,r36_release.rst
r36,boreray_kve_row,aea88ec+rev_b,signoff,31589,44267,8.5,78.0,75.4,0.0,10.1,0,0,7386.7,r36_release.rst
r37,boreray_kve,2532220,input ECO final,31319,42173,2.2,89.0,33.4,0.0,10.4,0,0,7193.1,r37_release.rst
r37,boreray_kve_1ghz,2532220+rev_b,input ECO final,31293,41684,4.5,89.0,64.7,0.0,12.1,0,0,7166.5,r37_release.rst
r37,boreray_kve_row,2532220+rev_b,input ECO final,31589,44276,8.5,78.0,59.6,0.0,10.8,0,0,7387.6,r37_release.rst
r37,kve_slice,2532220,signoff,13161,16455,0.1,57.2,199.7,0.0,10.0,0,0,3299.8,r37_release.rst
r37,boreray_kve,2532220,signoff,31319,42173,2.2,89.0,40.2,0.0,9.6,0,0,7193.1,r37_release.rst
r37,boreray_kve_rev_b,2532220+rev_b,signoff,31589,42173,2.2,89.0,40.2,0.0,9.6,0,0,7193.1,r37_release.rst
r37,kve_slice_1ghz,2532220,signoff,13161,16455,0.1,57.2,88.7,0.0,10.0,0,0,3299.8,r37_release.rst
r37,boreray_kve_1ghz,2532220+rev_b,signoff,31293,41684,4.5,89.0,65.4,0.0,10.4,0,0,7166.5,r37_release.rst
r37,boreray_kve_row,2532220+rev_b,signoff,31589,44276,8.5,78.0,75.4,0.0,10.1,0,0,7387.6,r37_release.rst
