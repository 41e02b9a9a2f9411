run,stage,parasitics,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct,record
placement,placement,placement estimate; ideal clocks,38.4,0,1.3,0,,,55.6,placement.rst
route-1,global route,global-route estimate,14.5,0,10.0,0,,,,route.rst
route-1,sign-off,extracted,25.0,0,4.8,0,3,4747.6,57.5,route.rst
route-2,placement,placement estimate; ideal clocks,36.8,0,1.4,,,,,route.rst
route-2,clock tree,placement estimate,19.5,0,9.9,,,,,route.rst
route-2,global route,global-route estimate,16.3,0,10.0,0,,,,route.rst
route-2,sign-off,extracted,27.0,0,7.5,0,0,4749.4,57.5,route.rst
route-3,sign-off after Vt recovery,extracted,27.0,0,7.7,0,0,4749.4,57.5,route.rst
route-3,make signoff,extracted,27.0,0,7.7,0,0,4749.4,57.5,route.rst
release-1.0,make signoff at cacfeb3,extracted,27.0,0,7.7,0,0,4749.4,57.5,signoff.rst
release-1.0,hand-off views in OpenSTA,extracted,27.0,0,7.7,,,,,views.rst
hold-1,sign-off,extracted,31.1,0,7.4,,0,4641.9,,hold_repair.rst
hold-2,sign-off,extracted,22.6,0,8.0,,0,4637.7,,hold_repair.rst
hold-3,sign-off,extracted,28.5,0,8.9,,0,4608.5,56.7,hold_repair.rst
hold-4,sign-off slack and power only,extracted,17.1,0,8.9,,,,,hold_repair.rst
hold-5,sign-off,extracted,18.2,0,8.9,0,0,4612.7,56.7,hold_repair.rst
release-1.1,make signoff at 119262c,extracted,18.2,0,8.9,0,0,4612.7,56.7,signoff.rst
release-1.0,make signoff at cacfeb3 after release 1.1,extracted,27.0,0,7.7,0,0,4749.4,57.5,signoff.rst
eco-1,ECO round 1 on the 1.1 layout (development at fe0af52),extracted,18.2,0,8.8,0,0,4619.9,56.8,eco.rst
release-1.2,make signoff at bb29e64 (ECO layout),extracted,18.2,0,8.8,0,0,4619.8,56.8,signoff.rst
g1200-1,placement,placement estimate; ideal clocks,30.7,0,1.3,,,,54.4,g1200.rst
g1200-1,clock tree,placement estimate,-1.9,,8.2,,,,,g1200.rst
g1200-1,global route,global-route estimate,-4.6,,,0,,,,g1200.rst
g1200-2,clock tree,placement estimate,-1.0,,8.2,,,,,g1200.rst
g1200-2,global route,global-route estimate,-1.2,,,0,,,,g1200.rst
g1200-2,sign-off slack only,extracted,11.7,0,8.2,,,,,g1200.rst
g1200-3,clock tree,placement estimate,-1.3,,8.2,,,,,g1200.rst
g1200-3,global route,global-route estimate,-2.8,,,0,,,,g1200.rst
g1200-3,sign-off,extracted,9.3,0,9.5,0,0,4780.7,57.7,g1200.rst
release-1.3,make signoff at 6aebbfb (grade layout),extracted,9.3,0,9.5,0,0,4780.7,57.7,signoff.rst
release-1.3,make signoff at 6aebbfb (1.2 ECO layout),extracted,18.2,0,8.8,0,0,4619.8,56.8,signoff.rst
portrait-1,placement,placement estimate; ideal clocks,22.2,0,1.4,,,,,portrait.rst
portrait-2a,clock tree (stopped at bin bank 0: registers moved 37 ps),placement estimate,,,,,,,,portrait.rst
portrait-2b,clock tree (stopped at bin bank 4: port registers 20.0 ps),placement estimate,,,,,,,,portrait.rst
portrait-2c,clock tree,placement estimate,1.7,,8.2,,,,,portrait.rst
portrait-3,global route,global-route estimate,15.4,0,8.8,0,,,,portrait.rst
portrait-4a,sign-off slack and electrical (first Vt recovery: 5 slew violations),extracted,12.5,0,9.6,,,,,portrait.rst
portrait-4b,sign-off slack and electrical,extracted,16.2,0,9.6,,,,,portrait.rst
release-1.4,make signoff at c71bbc0 (derivative layout),extracted,16.2,0,9.6,0,0,4698.8,57.2,signoff.rst
spare-1,placement,placement estimate; ideal clocks,26.0,0,1.3,,,,55.8,spare.rst
spare-1,clock tree,placement estimate,1.45,,8.08,,,,,spare.rst
spare-1,global route,global-route estimate,9.7,0,8.7,0,,,,spare.rst
spare-1,sign-off slack and layout checks (clk skew 36.1 ps),extracted,14.3,0,8.1,0,,4696.9,57.2,spare.rst
spare-2,clock tree,placement estimate,9.05,,8.09,,,,,spare.rst
spare-2,global route,global-route estimate,10.5,0,10.0,0,,,,spare.rst
spare-2,sign-off slack and layout checks (spare check failed: hold buffer 42.6 um from a group),extracted,15.4,0,8.9,0,,4706.8,57.3,spare.rst
spare-3,placement (3_place.def byte-identical to runs 1 and 2),placement estimate; ideal clocks,,,,,,,,spare.rst
spare-3,sign-off in development (record failed: no rows yet),extracted,15.4,0,8.9,0,0,4706.8,57.3,spare.rst
eco2-1,metal-only ECO (13 spares, one choice of spares),extracted (OpenROAD),15.357,0,8.862,0,0,4706.8,57.3,eco2.rst
eco2-1,sign-off in development (record failed: no rows yet),extracted,15.4,0,8.9,0,0,4706.8,57.3,eco2.rst
release-1.5,make signoff at 401877a (spare base),extracted,15.4,0,8.9,0,0,4706.8,57.3,signoff.rst
release-1.5,make signoff at 401877a (metal-only ECO),extracted,15.4,0,8.9,0,0,4706.8,57.3,signoff.rst
1rw-1,placement (grid as planned),placement estimate; ideal clocks,21.8,0,1.3,0,,,,1rw.rst
1rw-2,placement,placement estimate; ideal clocks,41.1,0,1.3,,,4758.6,54.7,1rw.rst
1rw-2,clock tree,placement estimate,21.4,0,8.1,,,,,1rw.rst
1rw-2,global route,global-route estimate,9.6,0,,3,,,,1rw.rst
1rw-2,detailed route,,,,,,0,4979.2,55.9,1rw.rst
1rw-2,sign-off slack electrical clocks in development (ir failed: VDD 3.29%),extracted,23.2,0,8.3,,,4979.2,55.9,1rw.rst
1rw-3,placement,placement estimate; ideal clocks,20.6,0,1.3,,,4745.6,54.6,1rw.rst
1rw-3,clock tree,placement estimate,16.3,0,8.2,,,,,1rw.rst
1rw-3,global route,global-route estimate,10.1,0,,0,,,,1rw.rst
1rw-3,detailed route,,,,,,0,4948.9,55.7,1rw.rst
1rw-3,sign-off slack electrical clocks power ir in development,extracted,15.6,0,9.8,0,0,4948.9,55.7,1rw.rst
release-1.6,make signoff at c8099f0 (derivative with single-port memories),extracted,15.6,0,9.8,0,0,4948.9,55.7,signoff.rst
release-1.6,make signoff at b9f88a9 (derivative with single-port memories; release run),extracted,15.6,0,9.8,0,0,4948.9,55.7,signoff.rst
lp-1,placement (stopped in the memory gate placement; draft of the RTL patch),,,,,,,,,lp.rst
lp-2,placement,placement estimate; ideal clocks,22.9,0,1.4,,,,56.0,lp.rst
lp-2,clock tree,placement estimate,4.2,,8.0,,,,,lp.rst
lp-2,global route,global-route estimate,3.2,0,10.3,0,,,,lp.rst
lp-2,detailed route,,,,,,0,4704.0,57.2,lp.rst
lp-2,sign-off slack electrical in development,extracted,12.3,0,10.0,0,0,4704.0,57.2,lp.rst
lp-2,sign-off in development (record failed: no rows yet; power 26.67 mW),extracted,12.3,0,10.0,0,0,4704.0,57.2,lp.rst
release-1.7,make signoff at 4fa2400 (low-power revision; release run),extracted,12.3,0,10.0,0,0,4704.0,57.2,signoff.rst
1rw-4,sign-off slack electrical in development (reset repair),extracted,18.4,0,8.3,,,,,reset.rst
lp-3,sign-off slack electrical in development (reset repair; electrical failed: port_buffers s_smp_tvalid),extracted,15.4,0,8.8,,,,,reset.rst
lp-4,sign-off slack electrical in development (port buffers held),extracted,20.3,0,8.9,,,,,reset.rst
release-1.8,make signoff at cf165af (revision; release run),extracted,20.3,0,8.9,0,0,4636.0,56.8,signoff.rst
release-1.8,make signoff at cf165af (derivative; ir failed: VDD 3.06%),extracted,18.4,0,8.3,0,0,4930.8,,signoff.rst
1rw-5,sign-off slack electrical in development (tap buffers at rail vias),extracted,16.7,0,8.6,,,,,reset.rst
release-1.8,make 1rw-signoff at 37c751b in the release build (derivative),extracted,16.7,0,8.6,0,0,4931.6,55.6,signoff.rst
