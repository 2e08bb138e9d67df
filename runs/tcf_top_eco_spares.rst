Spare cells and the ECO on release 1.3's top
============================================

The four pictures tcf_top_eco_spares_*.png show release 1.3's routed top with its
spare cells and the nets of the ECO. flow/scripts/spare_pictures.tcl draws them from
the routed DEF of the ECO, with the lists of free spares, used spares, tie cells, ECO
nets and cluster extents that scripts/spare_eco_table.py writes beside the table of
free spares (spares_tcf_top_eco.rst). ``make spare-pictures LEVEL=tcf_top`` makes the
table and all four pictures again. The viewer needs the top's technology, cell and
partition LEF files, as for any picture of the top.

Colours
-------

Highlights are laid over the cell outlines, so a cell keeps its outline and takes the
colour of its class. The supply, signal and clock wiring of the design is left out, so
the only wires drawn are those of the ECO's nets.

.. list-table::
   :header-rows: 1

   * - colour
     - marks
   * - green
     - a free spare, every input on a tie net and the output open
   * - red
     - a spare used by the ECO
   * - blue
     - a tie cell of a cluster
   * - yellow
     - a net of the ECO
   * - grey outline
     - any other standard cell (hidden in the whole-die picture)
   * - hatched block
     - a partition, u_part0 to u_part3

A net of the ECO is one whose wiring differs between the routed DEF files of
releases 1.2 and 1.3, or one that reaches an input or the output of a used spare
other than a flop's clock and scan pins. Of the 88 such nets, 38 are the ECO's new
nets. The others are the design's nets that now reach a spare, the tie nets that
gave up a pin, and three nets of the base whose wiring the ECO's routing changed
(_01342_, clk_trunk_delay_3_net and rst_trunk_www_2_net).

Pictures
--------

.. list-table::
   :header-rows: 1

   * - picture
     - area (um)
     - width (pixels)
     - what it shows
   * - tcf_top_eco_spares_axi.png
     - x 0 to 370, y 1010 to the die's top edge
     - 2800
     - Clusters axi0, axi1 and north00 in the repeater rows above the AXI slave, with
       the 21 spares that the ECO took there in red among the free ones. The ECO's nets
       run from them down to the slave's registers (bus_address, bank_en, the read and write
       pulses, write_strobe[0], write_data[3]) and to local_word[3].
   * - tcf_top_eco_spares_power.png
     - x 5500 to 5880, y 1040 to the die's top edge
     - 2400
     - Cluster power, whose two NOR gates form the set term from u_power's live, on
       and rail_good registers and whose buffer starts the chain west, and cluster
       north15 with the chain's first repeater. The used spares are named above the
       die's edge.
   * - tcf_top_eco_spares_north01.png
     - x 510 to 600, y 1102 to the die's top edge
     - 1600
     - The twelve spares of cluster north01. Only buffer buf0 is used. The chain
       arrives from north02 on the east and leaves for axi1 on the west. The tie net
       spare_north01_tielow2_net, which gave up the buffer's input, is drawn as a net
       of the ECO.
   * - tcf_top_eco_spares_die.png
     - the whole die
     - 4800
     - All 31 clusters, each circled and named. A red circle marks the 19 clusters
       that the ECO took spares from (axi0, axi1, north00, north01 to north15 and
       power), a green one the 12 that it left whole. The chain of buffers along the
       north edge shows in yellow.
