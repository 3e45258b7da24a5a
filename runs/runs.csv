run,commit,target,stage,setup_wns_ps,setup_tns_ps,hold_wns_slow_ps,hold_wns_fast_ps,clk_core_insertion_ps,skew_ps,overflow_edges,drc,cell_area_um2,hold_buffer_pct,slvt_pct,record
0,efe66ee,make place,place,-36.1,-619.6,,,,,0.099,,,,,place.rst
1,e97eeb8+changes,make cts,cts,0,0,0,0,310.2,25.0,,,7799.0,1.44,4.8,cts_tree_buffers.rst
2,e97eeb8+changes,make cts,cts,0,0,0,0,256.3,21.5,,,7759.8,1.08,6.6,cts_tree_buffers.rst
3,e97eeb8+changes,make cts,cts,0,0,0,0,256.3,21.5,,,7763.5,1.08,6.4,cts_schedule_reach.rst
4,e97eeb8+changes,make grt,grt,0,0,0,0,264.8,26.2,26,,7726.1,1.27,5.4,grt_channel_overflow.rst
5,b1f9a99+changes,make grt,grt,0,0,0,0,267.8,23.2,18,,7742.2,1.33,5.6,grt_channel_overflow.rst
6,89fede5+changes,make route,route,0,0,,,270.2,25.4,0,6,7702.7,1.10,5.6,route_macro_spacing.rst
7,89fede5+changes,make finish,final,0,0,0,0,247.1,15.1,1,0,7723.2,1.20,11.2,route_macro_spacing.rst
8,02d331d+changes,make build/flow/grt.txt,grt,0,0,0,0,376.6,35.8,3,,7846.8,2.55,4.8,cts_tree_buffers.rst
9,02d331d+changes,make finish,final,0,0,0,0,265.4,28.4,1,0,7855.3,2.21,4.9,cts_tree_buffers.rst
10,02d331d+changes,make FLOW_DIR=build/flow_try PLACE_DENSITY=0.55 grt,grt,0,0,0,0,288.8,18.5,3,,7888.7,2.45,4.3,grt_channel_overflow.rst
11,02d331d+changes,make FLOW_DIR=build/flow_try2 MACRO_ROWS_HALO_Y=3 grt,grt,0,0,0,0,300.4,26.6,0,,7891.3,2.35,4.7,grt_channel_overflow.rst
12,02d331d+changes,make finish route,grt,0,0,0,0,311.9,40.8,3,,7863.5,2.26,9.2,port_buffers.rst
13,02d331d+changes,make finish route,final,0,0,0,0,277.3,26.6,0,0,7890.8,2.61,8.8,port_buffers.rst
14,02d331d+changes,make finish route,cts,-46.1,-892.3,0,0,285.0,20.8,,,7775.4,1.35,3.4,port_buffers.rst
15,b7ed568+changes,make FLOW_DIR=build/flow_try3 PDN_TCL=build/flow/scratch/pdn_try.tcl finish,final,0,0,0,0,274.1,27.6,0,0,7868.1,2.14,10.5,decks_grid_vias.rst
16,b7ed568+changes,make finish route,final,0,0,0,0,274.1,27.6,0,0,7868.1,2.14,10.5,decks_grid_vias.rst
17,51d12b3,bash .ci/run (clean clone),place,-39.0,-277.4,,,,,0.099,,,,,place.rst
18,6ab4c2e,make signoff (clean clone),final,0,0,0,0,274.1,27.6,0,0,7868.1,2.14,10.5,signoff_first_pass.rst
19,9c661f6,make finish,final,0,0,0,0,275.6,26.8,0,0,7877.5,2.26,12.2,ir_drop_grid.rst
20,c0369ff,make FLOW_DIR=build/eco/planted eco-plant eco finish,final,0,0,0,0,274.1,27.6,0,0,7868.8,2.15,10.5,eco_stage.rst
21,02a8853,make finish,final,0,0,0,0,284.5,22.7,0,0,7845.8,2.49,12.3,hold_margin.rst
22,20de0ef,make finish,final,0,0,0,0,284.6,22.7,0,0,7953.6,3.81,11.8,hold_margin.rst
23,ac4d0cf,make signoff (clean clone),final,0,0,0,0,284.6,22.7,0,0,7953.6,3.81,11.8,release_1.0.rst
24,338e939,make eco1,final,0,0,0,0,284.6,22.7,0,0,7967.0,3.81,11.8,eco1.rst
25,9f4f2e4,make eco1,final,0,0,0,0,284.6,22.7,0,0,7966.9,3.81,11.8,eco1.rst
26,63adfa8+full cell set,make finish,final,0,0,0,0,306.8,34.6,0,0,7482.0,7.10,7.8,power_area.rst
27,1971611,make finish,final,0,0,0,0,284.4,29.8,0,0,7142.2,2.51,9.0,power_area.rst
28,ddb43d1,make finish,final,0,0,0,0,289.2,28.3,0,0,7113.4,2.24,13.5,speed_grade.rst
29,017656e,make finish,grt,0,0,0,0,306.3,31.0,1,,7082.5,1.16,16.6,speed_grade.rst
30,017656e+filter,make finish,final,0,0,0,0,278.3,24.4,0,0,6822.6,2.59,16.0,speed_grade.rst
31,f758ef0+outline,make finish,grt,0,0,0,0,310.4,38.1,1,,6743.2,1.58,1.9,speed_grade.rst
32,f758ef0+outline+density 0.55,make finish,grt,0,0,0,0,316.1,23.3,2,,6749.2,1.72,3.0,speed_grade.rst
33,812b238,make finish,final,0,0,0,0,278.4,22.8,0,0,6813.3,2.78,1.7,speed_grade.rst
34,bdfa294,make finish,final,0,0,0,0,278.4,22.8,0,0,6813.3,2.78,1.7,speed_grade.rst
35,52d595c,make finish,final,0,0,0,0,278.4,22.8,0,0,6813.4,2.78,1.7,speed_grade.rst
36,before aaa223d,make finish,grt,0,0,0,0,305.6,34.2,1,,6802.1,1.74,1.9,spares.rst
37,before aaa223d,make finish,grt,0,0,0,0,307.9,30.9,2,,6820.9,1.61,3.3,spares.rst
38,before aaa223d,make finish,grt,0,0,0,0,308.0,34.8,1,,6771.8,1.28,1.8,spares.rst
39,aaa223d,make finish,final,0,0,0,0,288.1,28.1,0,0,6881.7,2.67,1.7,spares.rst
40,017656e,make grt,grt,0,0,0,0,306.3,31.0,1,,7082.5,1.16,16.6,spares.rst
41,017656e+f758ef0 filter,make grt,grt,0,0,0,0,307.7,28.7,0,,6744.8,2.11,3.3,spares.rst
42,9b21430,make finish,final,0,0,0,0,283.6,29.9,0,0,6903.7,3.05,4.3,spares.rst
43,1d2ed94,make metal-eco,eco2,0,0,0,0,283.6,29.9,,0,6903.7,3.05,4.3,eco2.rst
44,867ebc3,make LEVEL=sfg_w256 finish,final,0,0,0,0,278.2,29.3,0,0,7149.1,3.00,2.0,derivative.rst
45,15d98bb,make finish,final,0,0,0,0,294.8,29.9,0,0,6904.4,2.67,2.7,release_3.4.rst
46,47d6d36,make LEVEL=sfg_w256 finish,final,0,0,0,0,294.3,28.4,2,0,7153.8,2.34,2.8,derivative.rst
47,47d6d36+changes,make LEVEL=sfg_w256 finish,final,0,0,0,0,301.2,32.5,2,0,7185.9,2.80,2.6,derivative.rst
48,05460c5,make LEVEL=sfg_w256 finish,final,0,0,0,0,288.0,25.5,1,0,7163.5,2.21,3.3,derivative.rst
