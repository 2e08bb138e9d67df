# Spare clusters of the partition: name, west end of its rows (um), row (um), kind
# Eight columns of two over the logic band between the SRAM pairs, one in the
# sample gap and one by the pin cluster (see the specification, Spare cells)
set spare_sites {
  band00 94.6 350.0 full
  band01 304.6 350.0 full
  band02 514.6 350.0 full
  band03 724.6 350.0 full
  band04 934.6 350.0 full
  band05 1144.6 350.0 full
  band06 1354.6 350.0 full
  band07 1564.6 350.0 full
  band10 94.6 583.0 full
  band11 304.6 583.0 full
  band12 514.6 583.0 full
  band13 724.6 583.0 full
  band14 934.6 583.0 full
  band15 1144.6 583.0 full
  band16 1354.6 583.0 full
  band17 1564.6 583.0 full
  gap 825.0 110.0 full
  pins 1510.0 800.0 full
}
