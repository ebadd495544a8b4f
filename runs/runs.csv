run,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow_tracks,drc,area_um2,cells
001,beam_port,synth,-1.009,-267.484,,,,911485,47079
002,beam_port,final,-0.265,-0.345,0.000,10,0,,55555
003,beam_port,final,-0.050,-0.053,0.000,,0,1138333,55839
004,beam_port,cts-trials,,,,,,,
005,beam_port,final,0.000,0.000,0.000,5,0,1112023,54214
006,channelizer,power-failed,,,,,,,
007,channelizer,final,0.000,0.000,0.000,13,0,7814425,17522
008,channelizer,final,0.000,0.000,0.000,8,0,7814425,17532
009,beam_port,final,-0.943,-4662.475,0.000,,0,,47463
010,beam_port,final,0.000,0.000,0.000,5,0,996842,46850
011,channelizer,final,0.000,0.000,0.000,2,0,7113066,17290
012,channelizer,final,0.000,0.000,0.000,1,0,7121708,17509
013,beam_port,final,0.000,0.000,0.000,5,0,,47047
014,channelizer,final,0.000,0.000,0.000,3,0,,17274
015,beam_port,final,0.000,0.000,0.000,4,0,,47256
016,channelizer,final,0.000,0.000,0.000,1,0,,17462
017,beam_port,mutants,,,,,,,
018,beam_port,mutants,,,,,,,
019,beam_port,mutants,,,,,,,
020,both,flat-timing,,,,,,,
021,beam_port,final,0.000,0.000,0.000,3,0,,47112
022,channelizer,final,0.000,0.000,0.000,2,0,,17629
023,beam_port,signoff,0.000,0.000,0.000,3,0,808892,47143
023,channelizer,signoff,0.000,0.000,0.000,2,0,319599,18207
024,both,release,,,,,,,
025,beam_port,final,0.000,0.000,0.000,3,0,,47112
025,channelizer,final,0.000,0.000,0.000,2,0,,17629
026,beam_port,signoff,0.000,0.000,0.000,3,0,808892,47143
026,channelizer,signoff,0.000,0.000,0.000,2,0,319599,18207
026,both,flat-timing-kit-liberty,-0.096,-1.240,0.000,,,,
027,both,bench,,,,,,,
028,channelizer,final,0.000,0.000,0.000,1,0,,17635
029,beam_port,signoff,0.000,0.000,0.000,3,0,808892,47143
029,channelizer,signoff,0.000,0.000,0.000,1,0,319656,18213
030,both,release,,,,,,,
031,beam_port,signoff,0.000,0.000,0.000,3,0,808892,47143
031,channelizer,signoff,0.000,0.000,0.000,1,0,319656,18213
031,channelizer_clear_status,signoff,0.000,0.000,0.000,1,0,320292,18265
032,beam_port,signoff-stopped,,,,3,,808892,47143
033,all,release,,,,,,,
035,flat,capture-timing,0.000,0.000,0.000,,,,
034,beam_port,final,0.000,0.000,0.000,,0,,47229
034,channelizer,final,0.000,0.000,0.000,,0,,17395
036,beam_port,final,0.000,0.000,0.000,,0,,48681
036,channelizer,final,0.000,0.000,0.000,1,0,,20718
037,both,spare-trial,0.000,0.000,0.000,,0,,
038,beam_port,signoff,0.000,0.000,0.000,2,0,827911,48817
038,channelizer,signoff,0.000,0.000,0.000,1,0,358535,21465
039,all,release,,,,,,,
040,beam_port_clear_flags,eco,0.000,0.000,0.000,,0,827911,48817
040,channelizer_clear_flags,eco,0.000,0.000,0.000,,0,358535,21465
041,beam_port,signoff,0.000,0.000,0.000,2,0,827911,48817
041,channelizer,signoff,0.000,0.000,0.000,1,0,358535,21465
041,beam_port_clear_flags,signoff,0.000,0.000,0.000,,0,827911,48817
041,channelizer_clear_flags,signoff,0.000,0.000,0.000,,0,358535,21465
042,all,release,,,,,,,
043,beam_port_trial,eco,0.000,0.000,0.000,,0,,
043,channelizer_trial,eco,0.000,0.000,0.000,,0,,
044,all,power,,,,,,,
045,beam_port,final,0.000,0.000,0.000,,,,45577
045,beam_port,final,0.000,0.000,0.000,,,,46217
045,beam_port,final,0.000,0.000,0.000,,,,46284
045,beam_port,final,0.000,0.000,0.000,,,,46637
045,beam_port,final,0.000,0.000,0.000,,,,46156
046,beam_port,signoff,0.000,0.000,0.000,5,0,817059,46296
046,channelizer,signoff,0.000,0.000,0.000,1,0,354343,21016
047,all,release,,,,,,,
048,flat,capture-timing,,,,,,,
