Timing correlation of the flow, sign-off and flat timing
=========================================================

The partition tcf_part is placed four times under tcf_top, and its paths are
timed by the flow's final stage, by sign-off at each level (the top by the
partition's Liberty views) and flat. This record compares them by path group,
before and after the flow's parasitics and Liberty were brought to sign-off's.

Before is release 1.0 (commit 066271e), with its clean checkout's build and make
signoff's whole sign-off runs (Release 1.0 runs). After is the build of commit
a306093 in the working tree, with sign-off's timing checks run alone on it. Its
DEF files equal those of the clean checkout's make signoff of a306093, whose
whole sign-off runs read the same worst slack (partition +0.151 and +0.072, top
+0.149 and +0.094). Times are in ns, and a table cell "x/y" is before/after.

Settings and path groups
------------------------

``scripts/correlate.sh ROOT BUILD SIGNOFF OUT`` times both levels in every mode
at every corner in four settings and writes the worst setup and hold path of
each group (scripts/path_groups.tcl) to one CSV, in 347 to 400 s a build. F
times each level as the flow's final stage does (the router, the flow's Liberty
and extraction, taken from the root's Makefile). P and V time the partition and
the top, by the views, as sign-off does (OpenROAD, sign-off's Liberty and
extraction). S times both levels flat in the router, on sign-off's netlists,
Liberty and extraction.

The groups are (1) register to register inside the partition, (2) its port
paths, (3) the merge loop (head pins out, hd_pop in), (4) the register write bus
(cfg pins) and (5) the sample bus (smp pins). Alone, the partition times groups
2 to 5 to its ports against its budgets, so F part compares with P only; the
views cannot see group 1. Flat bank_off runs leave out endpoints in u_part2 and
u_part3, as the flat verdict does. P and V give sign-off's worst slack of every
mode and corner to 0.1 ps, F the flow's own final figures and S after those of
make loop.

Extraction by layer
-------------------

``scripts/layer_rc.py`` fits R and C per um of each layer and R of each via
class to the final DEF with the flow's and sign-off's SPEF. C is at the typical
corner; both now scale it by 1.12 and 0.88 at the slow and fast corners.

====================  ===============  ===================  ===========  =============
value                 partition, flow  partition, sign-off  top, flow    top, sign-off
====================  ===============  ===================  ===========  =============
Metal2 C, fF/um       0.153/0.156      0.142/0.146          0.170/0.211  0.166/0.203
Metal3 C, fF/um       0.175/0.173      0.172/0.169          0.193/0.191  0.191/0.190
Metal4 C, fF/um       0.150/0.150      0.157/0.156          0.118/0.133  0.123/0.138
Metal5 C, fF/um       0.149/0.137      0.148/0.135          0.196/0.175  0.195/0.174
Via1-Via4 R, ohm      2.0/20.0         20.1/20.1            2.0/20.0     20.1/20.1
signal wire C, fF/um  0.160/0.156      0.157/0.153          0.185/0.179  0.184/0.178
signal R, ohm/um      0.692/2.994      3.009/3.008          0.540/1.482  1.464/1.488
total C, pF           256.3/250.3      249.8/243.9          404.5/395.1  401.1/391.3
====================  ===============  ===================  ===========  =============

R per um is 0.43 to 0.44 ohm on every layer in both. The signal R includes the
vias, which were a tenth of sign-off's and now agree. C per um agrees within 2%
over the signal wire, but the flow's extraction holds more in all: +2.6% in the
partition (as in release 1.0) and +1.0% at the top, a median 0.21 fF a net (0.09
to 0.40 fF between quartiles). The excess grows with the via count, about 0.04
fF a via on the partition's nets under 100 um, so it weighs most on short nets
(0.15 fF on the 1.25 fF of a median net under 20 um).

Worst slack by group
--------------------

Worst over the four copies in func. The partition's group 3 is the worse of its
two halves.

========  ======  ============  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
group     corner  setup F part  P            F top        V            S            hold F part  P            F top        V            S
========  ======  ============  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
1 inside  slow    0.487/0.541   0.477/0.540  --           --           0.465/0.539  0.164/0.252  0.278/0.248  --           --           0.277/0.248
1 inside  typ     3.531/3.624   3.571/3.623  --           --           3.565/3.623  0.098/0.144  0.117/0.139  --           --           0.117/0.139
1 inside  fast    5.120/5.361   5.317/5.360  --           --           5.314/5.360  0.065/0.074  0.045/0.072  --           --           0.045/0.072
2 ports   slow    0.035/0.142   0.107/0.151  0.571/0.074  0.489/0.149  0.411/0.265  0.230/0.243  0.245/0.243  0.377/0.423  0.490/0.420  0.367/0.411
2 ports   typ     0.444/0.574   0.553/0.608  2.622/2.255  2.767/2.412  2.601/2.229  0.129/0.171  0.167/0.171  0.181/0.212  0.263/0.211  0.182/0.206
2 ports   fast    0.674/0.739   0.723/0.773  3.335/3.028  3.402/3.136  3.399/3.008  0.070/0.116  0.118/0.121  0.101/0.098  0.150/0.098  0.085/0.094
3 loop    slow    0.035/0.142   0.107/0.151  0.571/0.074  0.683/0.149  0.658/0.265  0.263/0.335  0.426/0.431  1.914/2.422  2.008/2.403  2.106/2.397
3 loop    typ     0.444/0.574   0.553/0.608  3.337/3.054  3.449/3.092  3.364/3.166  0.171/0.237  0.243/0.247  1.184/1.445  1.222/1.434  1.265/1.432
3 loop    fast    0.674/0.739   0.723/0.773  4.929/4.762  5.008/4.777  4.909/4.829  0.072/0.116  0.145/0.149  0.759/0.916  0.774/0.910  0.794/0.910
4 cfg     slow    4.471/4.646   4.412/4.639  2.124/2.281  1.598/2.298  1.724/2.305  0.286/0.255  0.321/0.252  0.688/0.559  0.791/0.556  0.709/0.559
4 cfg     typ     5.108/5.232   5.086/5.227  4.351/4.657  4.274/4.666  4.363/4.668  0.168/0.178  0.223/0.177  0.384/0.288  0.440/0.284  0.388/0.287
4 cfg     fast    5.412/5.551   5.455/5.548  5.597/5.923  5.711/5.926  5.780/5.926  0.151/0.126  0.158/0.125  0.220/0.133  0.254/0.131  0.216/0.133
5 smp     slow    2.691/2.760   2.654/2.745  2.746/2.944  2.739/2.950  2.788/2.941  0.230/0.268  0.245/0.266  0.377/0.423  0.490/0.420  0.367/0.411
5 smp     typ     3.245/3.303   3.236/3.293  3.530/3.709  3.543/3.712  3.619/3.705  0.129/0.188  0.167/0.187  0.181/0.212  0.263/0.211  0.182/0.206
5 smp     fast    3.523/3.610   3.572/3.605  3.966/4.117  3.980/4.117  4.070/4.115  0.128/0.132  0.118/0.132  0.101/0.098  0.150/0.098  0.085/0.094
========  ======  ============  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========

The partition's scan_shift holds as func. At the top, bank_off gains setup in
every group (0.2 to 2.1 ns on groups 3 and 4 at the slow corner) and up to 0.023
of hold on groups 2 and 5. In scan_shift setup has 40 ns, and the sample bus
holds up to 0.009 less (0.031 in release 1.0's flow).

The flow against sign-off
-------------------------

The targets are 50 ps of setup and 20 ps of hold between the flow's final timing
and sign-off (s-o) at each level, here in func.

=========  ===========  =============  ============  ======
level      check        before, F/s-o  after, F/s-o  target
=========  ===========  =============  ============  ======
partition  setup, slow  0.036/0.107    0.142/0.151   0.050
partition  hold, fast   0.065/0.045    0.074/0.072   0.020
top        setup, slow  0.571/0.489    0.074/0.149   0.050
top        hold, fast   0.101/0.150    0.098/0.098   0.020
=========  ===========  =============  ============  ======

Release 1.0 missed three: at hd_pop in the partition, and at the top on the
paths into hd_pop and the sample pins. Its flow, taken to sign-off one input at
a time in the router's timer, read:

==================================  ==========  =========  =========  ========
step                                part setup  part hold  top setup  top hold
==================================  ==========  =========  =========  ========
the flow's final stage              0.036       0.065      0.571      0.101
with sign-off's Liberty (0.1.3)     0.129       0.089      0.741      0.135
and sign-off's extraction           0.069       0.045      0.487      0.159
and the SPEF read ahead of the SDC  0.107       0.045      0.487      0.149
sign-off (P, V)                     0.107       0.045      0.489      0.150
==================================  ==========  =========  =========  ========

The kit's Liberty moved the figures by 24 to 170 ps and the flow's extraction (2
ohm vias, no corner factor) by 24 to 254 ps, partly against each other. Now the
flow reads all three as sign-off does. The partition meets both targets (9 ps of
setup at hd_pop, 2 ps of hold at the SRAMs' write data), and so does the top's
hold (1 ps at u_part1/smp_data[103], and in scan_shift, sign-off's worst mode,
+0.095 against +0.094).

The top's setup misses by 25 ps on one path, u_part3/hd_data[1] through the
merge to u_part3/hd_pop. On sign-off's SPEF the router's timer reads the top at
+0.148 and +0.097 and the partition at +0.151 and +0.072, so the gap is the
extraction alone. The flow reaches hd_pop 0.083 later: 0.062 over 31 stages of
the merge's compare and pick on nets under 12 fF (0.1 to 3.6 ps each), 0.011
over 14 larger nets and 0.011 on the clock and the view's output arc, less 0.008
of later capture. The flow errs on the safe side, and we left it so. In bank_off
the same excess costs 88 ps at u_merge.evt_data[33]. In scan_shift the flow
reads +19.983 against +20.239 at scan_out[8], and so does the router's timer on
sign-off's SPEF (+19.953): it counts an output delay with a reference pin from
the reference's early arrival in a setup check, OpenROAD from the late one.

Views against flat
------------------

V sees the top's paths and the partitions' pins, and S the partitions' insides
too, where S's worst hold and bank_off's slow setup lie. Like for like are the
loop in setup and groups 2 to 5 in hold, against a target of 50 ps.

==========  ======  =============  =============  =============  =============  ===========  ===========  ===========
mode        corner  setup V        setup S        loop V         loop S         hold V       hold S       hold S, 2-5
==========  ======  =============  =============  =============  =============  ===========  ===========  ===========
func        slow    0.489/0.149    0.411/0.265    0.683/0.149    0.658/0.265    0.472/0.420  0.277/0.248  0.367/0.411
func        typ     2.265/2.145    2.272/2.150    3.449/3.092    3.364/3.166    0.263/0.211  0.117/0.139  0.182/0.206
func        fast    2.853/2.800    2.861/2.804    5.008/4.777    4.909/4.829    0.150/0.098  0.045/0.072  0.085/0.094
bank_off    slow    0.843/0.753    0.465/0.539    0.843/0.928    0.920/1.044    0.472/0.441  0.277/0.248  0.369/0.434
bank_off    typ     2.265/2.145    2.272/2.150    3.599/3.778    3.599/3.852    0.268/0.216  0.117/0.139  0.186/0.216
bank_off    fast    2.853/2.800    2.861/2.804    5.164/5.258    5.080/5.311    0.160/0.098  0.045/0.072  0.094/0.094
scan_shift  slow    20.488/20.239  20.220/19.964  32.350/31.816  32.325/31.931  0.472/0.410  0.277/0.248  0.367/0.411
scan_shift  typ     21.774/21.406  21.602/21.230  35.116/34.759  35.031/34.833  0.256/0.205  0.117/0.139  0.182/0.206
scan_shift  fast    22.410/22.133  22.399/22.009  36.675/36.444  36.576/36.496  0.143/0.094  0.045/0.072  0.085/0.094
==========  ======  =============  =============  =============  =============  ===========  ===========  ===========

Hold now agrees within 9 ps (58 to 105 ps in release 1.0, whose views came from
the flow's extraction and the kit's Liberty). The flat worst setup in func at
the slow corner, +0.265, is a merge loop, not a path inside a partition:
u_part3/u_head.hd_data[1] through the merge and u_part3/hd_pop to
u_part3/u_head.hd_data[33], which the views read, to u_part3/hd_pop, at +0.149.
The worst loops all leave and re-enter u_part3, and read 116, 74 and 52 ps worse
by the views at the slow, typical and fast corners. The path's reports at the
slow corner show why:

.. code-block:: text

   flat   0.2746   11.3006   clock reconvergence pessimism   slack 0.2647
   views  0.1749    9.9248   clock reconvergence pessimism   slack 0.1488

Flat, launch and capture share the partition's tree down to
u_part3/clkbuf_6_6_0_clk, all of it credited. By the views the clock ends at
u_part3/clk, and the tree inside is folded into the view's arcs, where no credit
reaches it. That is 100 ps of the 116. The output arc costs 9 ps (the isolation
gate is reached at 4.233 by the views, 4.224 flat) and the input side 7 ps. A
loop between two partitions shares no tree inside them: u_part0/hd_data[1] to
u_part3/hd_pop reads +0.736 by the views and +0.752 flat, with 17 ps of credit
in both. Release 1.0's output-side error (a view arc ending at a buf_4 that then
drove 0.40 pF) is gone, as the head outputs now drive 16 to 31 fF from a buf_1:
u_part0/hd_data[19] into u_merge.evt_data[19] reads +1.520 by the views and
+1.530 flat (+0.622 and +0.411 before). So loops that leave and re-enter one
partition miss the target at the slow and typical corners, on the safe side. A
Liberty model cannot carry the credit, and flat timing (make loop) stays their
check. The scan_shift gap at scan_out[8] is the timers' output reference again.

Worst flat hold
---------------

The worst flat hold at the fast corner is alike in every mode and copy (listed
at u_part1) and is the partition's own worst at sign-off. Before, it runs from
g_channel[8].u_channel.g_entry[1].value[17] to
g_bank[2].u_bank.u_sram.u_macro/A_DIN[17]; after, from
g_channel[7].u_channel.g_entry[0].value[30] to g_bank[1]'s A_DIN[30]. Hold
uncertainty is 0.05, and in brackets is release 1.0 on the kit's Liberty.

======================  =============  =====
item                    before         after
======================  =============  =====
launch clock at CLK     1.308 (1.283)  1.355
capture clock at A_CLK  1.392 (1.410)  1.428
reconvergence credit    0.093 (0.115)  0.112
SRAM hold time          0.349 (0.349)  0.376
data, CLK to A_DIN      0.436 (0.429)  0.459
slack                   0.045 (0.017)  0.072
======================  =============  =====

In both the cause is the SRAM's hold time on its write data against a short path
from an entry register behind its clock gate. After, the path carries a hold
buffer (hold8480, a dlygate4sd2_1 of 0.122) from the flow's repair with its 0.1
ns margin at the write pins, and the skew left after the credit is -0.039
against -0.008.

Liberty revision
----------------

The kit's cell Liberty is revision 0.1.4, and the platform's copy, which
sign-off reads, is 0.1.3. Among other changes 0.1.4 gives each input pin a
capacitance range (9.0 to 12.1 fF around 10.8 fF on sg13g2_inv_4's A, rising)
where 0.1.3 gives the capacitance alone. The timer takes the bottom of the range
on early paths and the top on late ones, so both checks read worse: on the worst
hold path above, the nand4's output net reads 13.7 fF on 0.1.4 against 14.4 fF
on 0.1.3. The partition of release 1.0, timed as sign-off times it (OpenROAD,
sign-off's SPEF read ahead of the SDC, func, slow corner), reads +0.027 setup
and +0.199 hold on 0.1.4 against +0.107 and +0.245 on 0.1.3, 80 ps less setup
and 46 ps less hold. Flat, release 1.0 read +0.205 and +0.017 on 0.1.4 against
+0.411 and +0.045 on 0.1.3. Synthesis keeps 0.1.4 for the frozen netlist.

Antenna ratios
--------------

The kit's antenna deck, made stricter so that it counts no diode that only a
higher metal joins (tests/antenna.mk), lists every gate whose cumulative metal
ratio reaches 50 and every via ratio from 10. The check fails above 90% of the
limit of 200. Before is the GDS of release 1.0's clean checkout, after the GDS of
the clean checkout of a306093; the top's GDS holds the partitions.

========================  ==============  ==============  ==============  ==============
figure                    top, before     top, after      partition,      partition,
                                                          before          after
========================  ==============  ==============  ==============  ==============
worst metal ratio         199.94 (99.97%) 159.96 (79.98%) 195.84 (97.92%) 158.85 (79.43%)
reached at                Metal4          Metal4          Metal3          Metal4
gate groups from 50       1,255           1,321           602             639
gate groups from 150      103             34              41              12
via groups from 10        0               0               0               0
deck run                  1,252 s         1,287 s         574 s           559 s
check                     FAIL            PASS            FAIL            PASS
========================  ==============  ==============  ==============  ==============

Before, the worst gates were the top's isolation gates of the configuration bus
to the upper bank, reached by long Metal3 runs whose driver joins only on Metal4,
and the partition's own buffers. The router's antenna check reads these ratios as
the deck does (199.94 on the same gate), but its repair kept only to the limit.
The flow now repairs with a 20% margin on the global routes and again on the
detailed routes (flow/scripts/antenna_margin.tcl), and the worst gate of each
level lies just under 160.

Not run or not checked
----------------------

- The correlation script runs no sign-off check. It reads sign-off's runs and
  times their netlists, parasitics and constraints again.
- The steps of release 1.0, the runs on sign-off's SPEF, the path reports and
  the runs on the kit's Liberty are single sessions, not part of the script.
- The excess capacitance per via was not traced into either extractor's rules.
- The reconvergence credit was taken apart at the slow corner only.
- The clean checkout's make signoff of a306093 was read for the slack and the
  antenna ratios. Its top run ended SIGNOFF FAIL on the record alone, whose setup
  slack (+0.489) and cell area were still release 1.0's; runs/signoff.csv was then
  written anew (release_1_1.rst).
