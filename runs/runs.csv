run,stage,mode,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
place_no_repair,detailed placement,g,-3.67,-151.45,,,,1839014,runs/placement_repair.rst
place_repair_g,detailed placement,x,-0.75,-21.68,,,,,runs/placement_repair.rst
place_repair_gx,detailed placement,g,0.21,0.00,,0.0994,,1854751,runs/placement_repair.rst
place_repair_gx,detailed placement,x,-0.07,-0.07,,0.0994,,1854751,runs/placement_repair.rst
place_repair_gx,detailed placement,shift,17.75,0.00,,0.0994,,1854751,runs/placement_repair.rst
