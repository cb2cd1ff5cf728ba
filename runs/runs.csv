run,level,stage,cells,utilization,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,die_um,record
1,dde_partition,place,20721,0.522,0,0,,,,8462,197.856 x 84.240,01_partition_outline.rst
2,dde_partition,place,20721,0.522,0,0,,,,8449,209.952 x 79.110,01_partition_outline.rst
3,dde_partition,place,20096,0.522,0,0,,0,,8430,209.952 x 78.840,02_partition_placed.rst
