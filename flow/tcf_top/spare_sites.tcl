# Spare clusters of the top: name, west end of its rows (um), row (um), kind
# Nineteen along the north strip, two more by the register file and one each
# by the merge and the sequencer, all in the band of repeater rows above the
# fences, and gates only in the south strip's windows, which hold no flop and
# no clock: one by the sample buffers under each lower partition, one at each
# side of an upper partition's clamp fence, and one in each scan port window
# (see the specification, Spare cells)
set spare_sites {
  north00 172.8 1122.7 full
  north01 531.5 1122.7 full
  north02 890.2 1122.7 full
  north03 1248.9 1122.7 full
  north04 1607.6 1122.7 full
  north05 1966.4 1122.7 full
  north06 2325.1 1122.7 full
  north07 2683.8 1122.7 full
  north08 3042.5 1122.7 full
  north09 3401.2 1122.7 full
  north10 3759.9 1122.7 full
  north11 4118.6 1122.7 full
  north12 4477.3 1122.7 full
  north13 4836.0 1122.7 full
  north14 5194.8 1122.7 full
  north15 5553.5 1122.7 full
  north16 5912.2 1122.7 full
  north17 6270.9 1122.7 full
  north18 6629.6 1122.7 full
  axi0 20.0 1122.7 full
  axi1 100.0 1122.7 full
  merge 3240.0 1122.7 full
  power 5740.0 1122.7 full
  south0 842.0 10.0 gates
  south1 2551.0 10.0 gates
  south2w 4110.0 10.0 gates
  south2e 4362.0 10.0 gates
  south3w 5818.0 10.0 gates
  south3e 6070.0 10.0 gates
  scanw 20.0 10.0 gates
  scane 6779.0 10.0 gates
}
