run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
r01,830fb3a,lane_part,synthesis,-81.9,-11412,,,,6445,23669,LANES=2; slack by the synthesis tool's ideal-clock report
r01,830fb3a,lane_part,synthesis,-64.8,-7502,,,,5112,14626,LANES=1 in a scratch copy
r01,830fb3a,sarangi_top,synthesis,-32.7,-478,,,,5519,21316,partition black-boxed
r02,830fb3a,lane_part,detailed placement,59.1,0,,,,7104,24652,ideal clocks; utilization 51.6%
r02,830fb3a,sarangi_top,detailed placement,103.4,0,,,,64211,28732,ideal clocks; four partition abstracts
r05,3e590ae,flat,routed (sign-off extraction),46.0,0,6.0,,,,,func SS setup / FF hold; shift hold +6.0 after the reset pins were held
