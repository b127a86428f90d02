run,design,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow_tracks,drc_count,cell_area_um2,utilization_pct,cells
floorplan-1,stand-in,detailed placement (failed),,,,,,,,
floorplan-2,stand-in,detailed placement (failed),,,,,,,,
floorplan-3,stand-in,placement,-205.5,-78493.3,8.4,2386,,6415.9,40.65,47083
placement-rtl-1,rtl,placement,-298.1,-208346.6,17.8,4084,,13088.9,49.12,94512
placement-rtl-2,rtl,placement,-419.3,-126103.6,19.2,3294,,13144.9,49.20,93556
placement-rtl-3,rtl,placement,-255.4,-649128.9,20.6,7851,,13189.5,49.25,94218
placement-rtl-4,rtl,detailed placement (failed),,,,,,,,
placement-rtl-5,rtl,detailed placement (failed),-705.4,-3223862.4,,,,,,80186
placement-rtl-6,rtl,placement,-634.9,-3159325.9,26.6,37006,,12969.6,43.66,88823
placement-rtl-7,rtl,placement,-999.2,-3151930.6,7.8,5855,,13169.0,43.88,91434
placement-rtl-8,rtl,placement,-830.1,-2757638.1,9.9,4834,,13185.7,43.90,91390
placement-rtl-9,rtl,placement,-371.3,-157963.7,18.3,8435,,12975.3,43.66,88013
placement-rtl-10,rtl,placement,-146.1,-151880.6,17.9,17268,,12975.3,43.66,88013
placement-rtl-11,rtl,placement,-145.1,-152768.8,18.3,9257,,12975.3,43.66,88013
placement-rtl-12,rtl,placement,-148.3,-140374.7,18.9,8155,,13004.8,43.69,87723
placement-rtl-13,rtl,placement,-76.5,-51805.1,19.7,11982,,13021.6,43.71,87188
placement-rtl-14,rtl,placement,-83.8,-49767.0,19.5,5001,,13013.7,43.71,87405
placement-rtl-15,rtl,placement,-4.3,-4.3,18.3,15399,,13572.3,44.34,92017
placement-rtl-16,rtl,placement,-0.1,-0.1,18.7,11836,,13565.2,44.33,91959
placement-rtl-17,rtl,placement,1.3,0.0,18.7,11792,,13565.2,44.33,91959
placement-rtl-18,rtl,placement,-176.4,-168850.0,17.6,11587,,13376.6,44.12,88746
placement-rtl-19,rtl,placement,-13.5,-13.5,20.2,8152,,13591.4,44.36,91605
route-1,rtl,global route (overflow),-36.3,-4402.1,-2.3,127,,15027.5,45.98,106088
route-2,rtl,placement (failed),-546.7,-779994.7,19.2,336290,,13566.2,44.33,91021
route-3,rtl,clock tree (stopped),-65.6,-22230.2,-75.5,,,15482.5,46.50,112271
route-4,rtl,global route (overflow),-106.2,-72400.6,2.4,2,,14508.2,45.40,101423
route-5,rtl,global route (overflow),-38.8,-1853.8,14.8,22,,15213.0,46.19,109001
route-6,rtl,global route (overflow),2.9,0.0,8.9,37,,15350.6,46.35,111521
route-7,rtl,detailed placement (failed),,,,,,,,
route-8,rtl,global route (overflow),,,,1,,,,
route-9,rtl,clock tree (stopped),-24.0,,,,,,,
route-10,rtl,global route (overflow),,,,22,,,,
route-11,rtl,global route (overflow),-54.5,-1672.1,14.0,15,,14430.0,,100422
route-12,rtl,global route (overflow),-40.0,-2032.7,-11.5,1,,14436.8,,100421
route-13,rtl,global route (overflow),-82.1,-21587.1,7.1,1,,14204.4,,94933
route-14,rtl,global route (overflow),-44.3,-693.8,8.6,48,,,,
route-15,rtl,global route (overflow),-65.9,-2748.0,9.8,1,,14251.0,,97295
route-16,rtl,global route,-40.5,-422.2,0.9,0,,14172.5,,95353
freeze-1,rtl,placement,28.7,0.0,19.5,,,13749.0,44.54,92008
final-1,rtl,placement (stopped),-315.2,-205868.2,18.6,,,,44.25,95141
final-2,rtl,global route (overflow),-39.1,-644.3,6.9,1,,14658.9,,99061
signoff-1,rtl,sign-off (routing open),,,,1,925,14658.9,45.6,99061
eco-1,rtl,repair of the routed database (stopped),-26.4,-582.9,5.9,7,1427,14654.9,,98351
grid-2,rtl,detailed route (violations left),-106.4,-6978.6,7.7,1,1529,14610.6,,98573
reserve-1,rtl,global route (overflow),,,,1704,,,,
reserve-2,rtl,global route (overflow),,,,1676,,,,
channel-1,rtl,global placement (failed),,,,,,,,
channel-2,rtl,placement,-496.5,-437094.9,19.6,,,14312.5,45.18,97768
channel-3,rtl,placement,-335.0,-255663.9,19.4,,,14038.8,44.87,94583
fan-out-1,rtl,detailed placement (failed),,,,,,,,
mouth-30,rtl,repair of the routed database,4.8,0.0,7.6,1,8,14609.1,44.74,98219
signoff-2,rtl,sign-off (netlist unreadable; stopped after routing),,,,1,8,14609.0,44.74,98219
signoff-3,rtl,sign-off (function of the routed netlist differs),,,,1,8,14609.0,44.74,98219
signoff-4,rtl,sign-off of the restitch fix (checks run with --only),3.8,0.0,3.7,3,47,14876.0,45.8,98523
pdn-sixths,rtl,repair of the routed database (stopped),-42.7,-592.4,-1.8,12,749,14533.1,44.55,97594
signoff-5,rtl,sign-off (setup and hold missed),-9.8,-52.8,-0.1,5,8,14625.8,44.65,98593
signoff-5-repair,rtl,sign-off slack and electrical of a second repair,-4.5,-4.5,-0.1,5,8,14663.8,44.65,98778
signoff-6,rtl,sign-off (SIGNOFF OPEN),6.8,0.0,1.4,1,0,14716.1,44.56,99623
region-1,rtl,global routing (trial without the bank write region),-14.9,-116.5,3.9,5,,14719.7,,99668
region-2,rtl,global routing (trial with the bank write region),-12.0,-42.1,7.5,8,,14654.5,,99843
region-3,rtl,detailed routing (stopped at iteration 13: 2413 violations),-18.2,-74.6,-0.6,7,2413,14693.1,44.77,101142
fp8-place-1,rtl (final drop),placement,-158.6,-55487.2,20.7,,,14845.2,45.78,100167
signoff-7,rtl,sign-off (SIGNOFF OPEN: tool rows only),12.9,0.0,7.5,6,0,14804.2,45.7,100962
signoff-8,rtl,sign-off (SIGNOFF OPEN: tool rows only),3.1,0.0,6.4,0,0,14404.4,45.7,98216
signoff-8 drop lane of the first run,rtl (final drop),stopped (a step rebuilt the drop's folder from the base's RTL through global routing),,,,,,,,
signoff-8 (svu_fp8),rtl (final drop),sign-off (SIGNOFF OPEN: tool rows only),17.2,0.0,8.0,6,0,15812.2,47.3,107869
signoff-9,rtl,sign-off (SIGNOFF OPEN: tool rows only),3.1,0.0,6.4,0,0,14404.4,45.7,98216
signoff-9 (svu_fp8),rtl (final drop),sign-off (SIGNOFF OPEN: tool rows only),17.2,0.0,8.0,6,0,15812.2,47.3,107869
signoff-10 base at 9e86f30 to global routing,rtl (before the issue rule),global routing (the RTL before ba4aea5 for comparison),,,,0,,,,
signoff-10 base global routing,rtl,global routing (repair as committed),-39.7,-355.2,6.3,9,,,44.76,94557
signoff-10 base last gasp off,rtl,global routing (repair without sizing every cell; not kept),,,,7,,,,
signoff-10 base pin swap off,rtl,global routing (repair without pin swapping; not kept),,,,8,,,,
signoff-10 base no repair,rtl,global routing (no repair after global routing; not kept),,,-13.1,43,,,,
signoff-10 (svu_fp8),rtl (final drop),sign-off (SIGNOFF OPEN: tool rows only),18.1,0.0,8.5,4,0,15668.3,46.7,107080
signoff-10,rtl,sign-off (SIGNOFF FAIL: routing drc lvs slack electrical; listed),-24.8,-550.3,3.4,9,782,14732.5,45.7,102078
bank-region-2,rtl,placement (data gates moved out of the channels; not kept),-284.4,-235527.7,18.8,,,,,
bank-region-3,rtl,global routing (bank regions; not kept),-299.5,-185841.8,7.0,14,,15395.1,,109551
write-region,rtl,global routing (write gates in the channels; not kept),-203.4,-46744.8,,18,,,,
bank-exit-1,rtl,global routing (exit buffers; not kept),-293.6,-93273.4,0.5,46,,15364.7,,108124
bank-exit-2,rtl,global routing (exit buffers held; not kept),-220.9,-234950.5,,310,,,45.78,
bank-hier-1,rtl,global routing (not kept),-208.1,-60776.0,7.1,13,,15252.6,,106043
bank-hier-2,rtl,global routing (not kept),-129.0,-39962.3,-2.4,1,,14994.1,,103853
bank-hier-3,rtl,global routing (not kept),-147.2,-17918.1,6.8,136,,14850.3,,102112
bank-hier-4,rtl,global routing (not kept),-47.8,-463.4,7.8,2,,14762.9,,99972
bank-hier-5,rtl,global routing (not kept),-71.0,-844.3,8.4,19,,14855.6,,101329
bank-hier-6,rtl,global routing (not kept),-113.5,-2934.2,8.9,4,,14938.1,,104896
bank-hier-7,rtl,global routing (not kept),-28.9,-217.9,8.7,1,,14870.4,,101901
bank-hier-8,rtl,global routing (not kept),18.3,0.0,9.1,9,,14942.8,,101740
bank-hier-9,rtl,global routing (not kept),21.5,0.0,8.2,1,,14830.7,,100584
bank-hier-10,rtl,global routing (not kept),-117.6,-3353.1,8.6,112,,14965.8,,102806
bank-hier-11,rtl,repair of the routed database (exit-end mux zones; not kept),-126.2,-657.2,6.5,5,48,14930.1,,102718
bank-hier-12,rtl,repair of the routed database (muxes in their channel; kept in bd6ae4e),22.0,0.0,10.3,4,0,15042.2,,103659
bank-hier-13,rtl,global routing (not kept),1.8,0.0,9.3,7,,14915.7,,102137
bank-hier-14,rtl,repair of the routed database (row gaps closed; not kept),25.3,0.0,10.2,13,8,15110.4,,101206
bank-hier-15,rtl,global routing (not kept),6.0,0.0,7.7,11,,15342.8,,105370
bank-hier-16,rtl,repair of the routed database (copy select in the channel; not kept),17.8,0.0,10.1,4,13,15330.2,,104202
bank-hier-17,rtl,repair of the routed database (row gaps closed; not kept),12.0,0.0,10.1,1,11,14953.3,,102785
bank-hier-18,rtl,global routing (row gaps closed 1 um from the channels; not kept),19.6,0.0,7.8,4,,14882.8,,102052
bank-hier-19,rtl,repair of the routed database (bank registers in the channel; not kept),24.9,0.0,7.0,0,54,15183.4,,105291
signoff-11,rtl,sign-off (SIGNOFF FAIL: only pending rows with nothing left to excuse),39.3,0.0,9.1,4,0,15042.8,46.0,103668
signoff-11 (svu_fp8),rtl (final drop),repair of the routed database (sign-off stopped for signoff-12),28.8,0.0,10.3,3,0,16137.8,,111242
row-gap-1,rtl,global routing (gaps closed one gcell short of the channels; not kept),25.9,0.0,3.5,2,,,,
row-gap-2,rtl,repair of the routed database (gaps closed up to the macros' edges; kept as b7b0922),27.7,0.0,10.1,1,0,15042.6,46.0,103504
row-gap-2 (svu_fp8),rtl (final drop),repair of the routed database (in row-gap-2's outline),25.7,0.0,10.3,2,0,16119.3,,111213
signoff-12 (svu_fp8),rtl (final drop),sign-off (SIGNOFF OPEN: tool rows only),38.0,0.0,9.8,2,0,16119.3,47.2,111213
signoff-12,rtl,sign-off (SIGNOFF OPEN: tool rows only),41.5,0.0,7.0,1,0,15042.6,46.0,103504
