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
