run,level,stage,flops,wns_ps,worst_setup_slack_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization_pct,record
part-1,hpu_part,place,3569,-61.9,-61.9,-146.0,-6.7,0,not routed,2908.0,18234,57.7,hpu_part_place.rst
part-2,hpu_part,place,3617,-80.8,-80.8,-1026.5,-6.8,0,not routed,2948.1,18779,57.6,hpu_part_place.rst
part-3,hpu_part,place,3617,0.0,51.9,0.0,-6.8,0,not routed,2977.4,19040,58.2,hpu_part_place.rst
part-4,hpu_part,place,3629,0.0,42.1,0.0,-6.9,0,not routed,2967.9,18976,58.0,hpu_part_place.rst
top-1,hpu,place,10875,-480.7,-480.7,-37470.2,-6.4,93,not routed,8892.9,60052,58.9,hpu_place.rst
top-2,hpu,place,10875,-367.3,-367.3,-27023.7,-6.4,122,not routed,8874.7,59815,58.7,hpu_place.rst
top-3,hpu,place,10875,-6.5,-6.5,-6.5,-6.5,0,not routed,9005.7,60127,59.6,hpu_place.rst
top-4,hpu,place,10941,0.0,38.7,0.0,-6.2,0,not routed,9178.7,61165,60.7,hpu_place.rst
top-5,hpu,place,10941,0.0,7.5,0.0,-6.4,0,not routed,9138.0,60741,60.5,hpu_place.rst
part-5,hpu_part,final,3687,0.0,15.2,0.0,7.6,0,2,3252.4,22570,,hpu_part_route.rst
part-6,hpu_part,place,4835,0.0,6.3,0.0,-6.8,0,not routed,3704.5,22541,58.4,hpu_part_route.rst
part-6,hpu_part,cts,4835,0.0,41.9,0.0,10.0,,not routed,3833.8,24267,,hpu_part_route.rst
part-6,hpu_part,route,4835,0.0,13.0,0.0,11.1,0,49,3919.2,25325,,hpu_part_route.rst
part-6,hpu_part,final,4835,0.0,3.1,0.0,7.9,0,0,3919.2,25325,,hpu_part_route.rst
part-7,hpu_part,place,4835,0.0,50.9,0.0,-6.7,0,not routed,3704.4,22632,58.4,hpu_part_route.rst
part-7,hpu_part,cts,4835,0.0,35.6,0.0,9.9,,not routed,3859.9,24561,,hpu_part_route.rst
part-7,hpu_part,route,4835,0.0,26.4,0.0,11.5,0,0,3969.0,25901,,hpu_part_route.rst
part-7,hpu_part,final,4835,0.0,41.0,0.0,10.5,0,0,3969.0,25901,,hpu_part_route.rst
part-8,hpu_part,place,4835,0.0,58.6,0.0,-6.7,0,not routed,3681.0,22313,58.0,hpu_part_route.rst
part-8,hpu_part,cts,4835,0.0,40.7,0.0,9.8,,not routed,3835.9,24232,,hpu_part_route.rst
part-8,hpu_part,route,4835,0.0,31.6,0.0,10.1,0,0,3912.1,25228,,hpu_part_route.rst
part-8,hpu_part,final,4835,0.0,44.2,0.0,8.3,0,0,3912.1,25228,,hpu_part_signoff.rst
top-6,hpu,place,11054,0.0,39.4,0.0,-6.4,0,not routed,9182.1,61089,54.4,hpu_place.rst
top-7,hpu,place,11054,0.0,51.8,0.0,-6.4,0,not routed,9232.7,62154,54.7,hpu_place.rst
top-8,hpu,cts,11054,0.0,20.0,0.0,10.0,,not routed,,,,hpu_clock_tree.rst
top-9,hpu,route,11054,,,,,0,34160,,,,hpu_route.rst
top-10,hpu,final,11054,-2.4,-2.4,-2.4,2.7,0,2291,,73643,,hpu_route.rst
part-9,hpu_part,final,4835,0.0,44.2,0.0,8.3,0,0,3912.2,25229,,hpu_part_signoff.rst
top-11,hpu,place,11054,0.0,34.8,0.0,-6.4,0,not routed,9202.1,61434,53.1,hpu_place.rst
top-12,hpu,route,11054,-110.2,-110.2,,5.2,0,757,,,,hpu_route.rst
top-13,hpu,final,11054,0.0,0.9,0.0,5.4,0,580,,,,hpu_route.rst
top-14,hpu,route,11054,,,,,0,181,,,,hpu_route.rst
top-15,hpu,route,11054,0.0,0.5,0.0,5.2,0,700,,,,hpu_route.rst
top-16,hpu,route,11054,0.0,5.5,0.0,5.1,0,1383,,,,hpu_route.rst
top-17,hpu,route,11054,0.0,11.8,0.0,5.0,0,547,,,,hpu_route.rst
top-18,hpu,final,11054,0.0,17.9,0.0,1.9,0,63,9703.8,,,hpu_signoff.rst
part-10,hpu_part,place,4835,0.0,61.7,0.0,25.6,0,not routed,3673.6,22316,50.5,hpu_part_outline.rst
part-10,hpu_part,final,4835,0.0,46.3,0.0,4.5,0,0,3897.6,25445,,hpu_part_signoff.rst
top-20,hpu,place,11054,0.0,42.0,0.0,-6.5,0,not routed,9049.6,59765,49.6,hpu_route.rst
top-20,hpu,final,11054,0.0,8.6,0.0,9.0,0,0,,,,hpu_route.rst
top-21,hpu,place,11064,0.0,40.7,0.0,-6.4,0,not routed,9294.3,61146,50.9,hpu_route.rst
top-21,hpu,final,11064,0.0,9.0,0.0,10.3,0,0,,67618,,hpu_signoff.rst
top-22,hpu,final,11064,0.0,21.0,0.0,4.1,0,0,,,,hpu_signoff.rst
top-23,hpu,place,11064,0.0,52.8,0.0,-6.4,0,not routed,9032.4,60192,49.5,hpu_signoff.rst
top-23,hpu,final,11064,0.0,40.3,0.0,4.8,0,0,9595.2,66816,,hpu_signoff.rst
part-11,hpu_part,place,4835,0.0,61.7,0.0,23.2,0,not routed,3662.2,21763,50.3,cell_recovery.rst
part-11,hpu_part,final,4835,0.0,56.2,0.0,4.9,0,0,3783.2,23126,52.0,hpu_part_signoff.rst
top-24,hpu,place,11064,0.0,46.2,0.0,-6.5,0,not routed,9013.7,57812,49.4,cell_recovery.rst
top-24,hpu,route,11064,,,,,0,88662,,62912,,cell_recovery.rst
top-25,hpu,place,11064,0.0,41.7,0.0,-6.4,0,not routed,9056.9,59146,49.6,cell_recovery.rst
top-25,hpu,final,11064,0.0,25.3,0.0,6.8,0,0,9474.1,63689,,hpu_signoff.rst
part-12,hpu_part,final,4835,0.0,48.8,0.0,7.2,0,0,3751.3,23060,51.6,hpu_part_signoff.rst
top-t1,hpu,place,11064,0.0,48.5,0.0,-6.4,0,not routed,7849.3,47253,43.0,power_recovery.rst
top-t1,hpu,route,11064,,,,,0,222,,,,power_recovery.rst
top-t2,hpu,place,11064,0.0,58.6,0.0,-6.4,0,not routed,7809.3,46976,42.8,power_recovery.rst
top-t4,hpu,final,11064,-1.9,-1.9,,5.0,0,0,,51727,,power_recovery.rst
top-26,hpu,place,11064,0.0,49.7,0.0,-6.5,0,not routed,7858.3,47344,43.0,power_recovery.rst
top-26,hpu,final,11064,0.0,28.5,0.0,2.5,0,0,8331.2,51724,,hpu_signoff.rst
part-t7,hpu_part,final,4835,,,,,0,,,23907,,power_breakdown.rst
part-t8,hpu_part,final,4835,,,,,0,,,23254,,power_breakdown.rst
part-t9,hpu_part,final,4835,,,,,0,,,23238,,power_breakdown.rst
part-t10,hpu_part,final,4835,,,,,0,,,23218,,power_breakdown.rst
part-13,hpu_part,place,4835,0.0,38.8,0.0,24.0,0,not routed,3655.6,21696,50.2,power_breakdown.rst
part-13,hpu_part,final,4835,0.0,36.1,0.0,7.9,0,0,3750.0,22997,51.5,hpu_part_signoff.rst
part-t11,hpu_part,final,4835,,,,,0,,,23364,,power_breakdown.rst
top-t10,hpu,final,11088,-4.2,-4.2,,,0,,,,,power_breakdown.rst
top-t11,hpu,final,11088,0.0,15.6,0.0,7.9,0,,,,,power_breakdown.rst
top-t12,hpu,final,11088,,,,,0,,,54822,,power_breakdown.rst
top-27,hpu,final,11088,0.0,14.9,0.0,9.3,0,,,53921,,power_breakdown.rst
top-28,hpu,place,11088,0.0,43.0,0.0,-6.4,0,not routed,8185.5,50248,44.8,power_breakdown.rst
top-28,hpu,final,11088,0.0,32.4,0.0,5.4,0,0,8591.4,53594,,hpu_signoff.rst
top-28-eco1,hpu,final,11088,-403.7,-403.7,-1944.0,5.6,0,0,8591.4,53594,,eco_hpu.rst
part-14,hpu_part,place,4835,0.0,42.0,0.0,18.6,0,not routed,3656.9,21744,50.3,hpu_part_cell_growth.rst
part-14,hpu_part,final,4835,0.0,36.3,0.0,1.7,0,0,3757.1,23116,51.6,hpu_part_signoff.rst
top-29,hpu,place,11088,0.0,54.4,0.0,-6.5,0,not routed,8038.8,48983,44.0,hpu_cell_growth.rst
top-29,hpu,final,11088,0.0,26.7,0.0,1.3,0,0,8517.8,53417,,hpu_signoff.rst
part-15,hpu_part,final,4835,0.0,62.4,0.0,7.4,0,0,3732.1,22814,51.3,hpu_part_signoff.rst
top-30,hpu,place,11088,0.0,52.6,0.0,-6.5,0,not routed,8042.1,48992,44.0,hpu_signoff.rst
top-30,hpu,final,11088,0.0,27.6,0.0,6.3,0,0,8580.7,54206,,hpu_signoff.rst
