Cells by class and hold cells by endpoint
=========================================

The requirements estimate Cuphea-WCOB at about 122,000 cells, with four
link partitions of about 26,000 and a top of about 18,000. This record
counts what the layout of commit 9cd2ce7 holds at each stage, before the
hold rework, and what the layout of commit ac6af92 holds after it (the
last section). The counts come from ``scripts/cell_classes.tcl``, run on the
stage databases of both levels with the commands of ``make report-cells``
(which ``make reports`` now includes). A cell counts as synthesized when
its name is in the level's synthesized netlist, so a resized cell and a flop
that the scan swap replaced keep their class. Every other class comes
from the names that the tree, repair and port steps give. An instance of no
class, or of two, fails the report. The cell totals leave out tap cells,
filler and decap, the SRAMs and the partition instances.

Cells by class
--------------

Partition ``wcob_link``. The ECO stage ran no repair, because every end
already had its 5 ps of setup and 6 ps of hold, so ``5_eco`` holds the same
cells as ``5_route``.

=========================== ======== ======== ========= ========
class                       3_place  4_cts    5_route   6_final
=========================== ======== ======== ========= ========
synthesized logic           7,931    7,909    7,909     7,909
synthesized registers       5,359    5,359    5,359     5,359
clock gates                 46       46       46        46
clock tree buffers          0        603      603       603
port buffers                0        674      674       674
design and timing repair    747      693      693       693
hold cells                  0        3,049    3,695     3,695
lockup latches              0        0        0         0
cells                       14,083   18,333   18,979    18,979
tap cells                   617      617      617       617
filler and decap            0        0        0         52,595
=========================== ======== ======== ========= ========

Top ``wcob``, with 8 SRAMs and 4 partition instances at every stage. The
final database holds the cells of ``6_eco``.

=========================== ======== ======== ========= ========= ========
class                       3_place  4_cts    5_route   6_repair  final
=========================== ======== ======== ========= ========= ========
synthesized logic           30,871   30,793   30,785    30,785    30,785
synthesized registers       15,003   15,003   15,003    15,003    15,003
clock gates                 44       44       44        44        44
clock tree buffers          0        937      937       941       941
port buffers                0        1,798    1,798     1,798     1,798
design and timing repair    27,728   22,892   22,898    22,898    22,904
hold cells                  0        15,732   18,863    22,740    27,734
lockup latches              0        0        0         0         0
cells                       73,646   87,199   90,328    94,209    99,209
tap cells                   7,103    7,103    7,103     7,103     7,103
filler and decap            0        0        155,596   155,550   154,204
=========================== ======== ======== ========= ========= ========

The top's 941 clock tree buffers are the tree builder's 887 (``clkbuf_*``)
with 14 delay buffers above its root, the 15 buffers of the two partition
trunks (with the scan_clk feed and 6 delay buffers), 8 SRAM clock buffers
and 17 clock port buffers. The top's repair class holds the test_mode
buffer tree of the second ECO round (6 cells) and a copied tie cell, and the
partition's holds 7 copied tie cells.

Hold cells by kind of endpoint
------------------------------

Each hold cell is traced forward through other hold cells, buffers and
inverters to the pins it feeds. A chain that ends on an SI pin (or, at the
top, a partition's ``scan_in`` pin) is a scan-in link, and one that ends on
an SRAM pin is an SRAM input. A chain into a register's D pin or another
partition pin is a crossing when a register, SRAM or partition output in its
fan-in hangs on another clock tree than the capturing one. The top's trunk
to the partitions' ``core_clk`` pins counts as a tree of its own, although
it starts at the same clock mux as the register tree. A cell that feeds
endpoints of several kinds counts under the first kind in the table.

========================== ======= ======= ========= ======= ========= ========= =======
kind                       link    link    link      top     top       top       top
                           4_cts   5_route 6_final   4_cts   5_route   6_repair  final
========================== ======= ======= ========= ======= ========= ========= =======
scan-in link               2,786   3,404   3,404     14,694  14,799    18,200    20,471
SRAM input                 0       0       0         13      13        40        50
crossing between trees     259     287     287       446     3,465     3,746     6,026
other                      4       4       4         579     586       754       1,187
hold cells                 3,049   3,695   3,695     15,732  18,863    22,740    27,734
========================== ======= ======= ========= ======= ========= ========= =======

In the partition every crossing is between a lane tree and the core tree,
nearly all from a lane into the core. At the top nearly every crossing runs
from a partition output into a top register, as in the final report::

  crossing between trees           6026
      core_clk trunk to core_clk tree                      6017
      core_clk tree to core_clk trunk                         9
  other                            1187
      launched on the same tree                            1105
      logic input                                            80
      output port                                             2

The top's routing stage asks only for setup repair, but its log records
3,131 hold cells inserted by that repair, and the crossings grow by 3,019 in
the same stage.

Block total
-----------

=========================== ============ ============== ========= ==========
cells                       partition    4 partitions   top       block
=========================== ============ ============== ========= ==========
synthesized                 13,314       53,256         45,832    99,088
clock tree, ports, repair   1,970        7,880          25,643    33,523
hold cells                  3,695        14,780         27,734    42,514
in the final layout         18,979       75,916         99,209    175,125
requirements' estimate      26,000       104,000        18,000    122,000
=========================== ============ ============== ========= ==========

The block holds 175,125 cells, 1.44 times the requirements' figure. The
synthesized cells alone (99,088) are below it, and hold cells make up
24% of the block. Of the block's 42,514 hold cells, 34,087 are scan-in
links, 7,174 are crossings, 50 feed SRAMs and 1,203 are other.

After the hold rework
---------------------

The layout of commit ac6af92, built by the whole sign-off run of that
commit from a clean checkout, stitches the scan chains again by clock leaf,
pads hold to the measured gap to sign-off (4 ps in the partition, 5 ps at
the top, 8 ps at the partitions' inputs), uses the kit's hold cells,
repairs only the ends that miss the margin, and balances the partition
trunk to the top registers that take the partitions' outputs, on global
routes (runs/wcob_link/clock_tree.rst, runs/wcob/clock_tree.rst). The
partition's layout is the same as that of commit 08f60fc. The counts below
come from the same script, with its two changes since, which know the
cells that the top's second ECO round adds at the partitions' inputs and
at distant loads.

Partition ``wcob_link``, placed as before (14,083 cells):

=========================== ======== ========= ========
class                       4_cts    5_route   6_final
=========================== ======== ========= ========
synthesized logic           7,911    7,911     7,911
synthesized registers       5,359    5,359     5,359
clock gates                 46       46        46
clock tree buffers          594      594       594
port buffers                674      674       674
design and timing repair    709      709       709
hold cells                  46       71        71
cells                       15,339   15,364    15,364
tap cells                   617      617       617
filler and decap            0        0         61,267
=========================== ======== ========= ========

Top ``wcob``:

=========================== ======== ======== ========= ========= ======== ========
class                       3_place  4_cts    5_route   6_repair  6_eco    final
=========================== ======== ======== ========= ========= ======== ========
synthesized logic           30,857   30,710   30,705    30,705    30,705   30,705
synthesized registers       15,003   15,003   15,003    15,003    15,003   15,003
clock gates                 44       44       44        44        44       44
clock tree buffers          0        834      834       835       835      835
port buffers                0        1,797    1,797     1,797     1,797    1,797
design and timing repair    24,505   22,552   22,556    22,556    22,564   22,564
hold cells                  1        82       173       236       667      667
cells                       70,410   71,022   71,112    71,176    71,615   71,615
tap cells                   7,103    7,103    7,103     7,103     7,103    7,103
filler and decap            0        0        150,923   150,956   151,230  151,230
=========================== ======== ======== ========= ========= ======== ========

Hold cells by kind of endpoint, before (9cd2ce7) and after (ac6af92), in
the final layouts:

========================== ========= ========= ========= =========
kind                       link      link      top       top
                           9cd2ce7   ac6af92   9cd2ce7   ac6af92
========================== ========= ========= ========= =========
scan-in link               3,404     15        20,471    88
SRAM input                 0         0         50        1
crossing between trees     287       51        6,026     570
other                      4         5         1,187     8
hold cells                 3,695     71        27,734    667
========================== ========= ========= ========= =========

53 of the top's 88 scan-in cells feed a partition's ``scan_in`` pin from
the top's chain ports. 431 of the top's hold cells come from the second
ECO round, the first to time shift mode, and the crossings from the
partitions' outputs into the top's registers grow by 431 there, so these
are shift-mode paths that the first round, timing func alone, did not see.
The balance sets the ``core_clk`` trunk, and the ``scan_clk`` trunk beside
it takes the same delay buffers, but its arrival against the top's
registers in shift mode is not balanced on its own. The layout of commit
08f60fc, with a 4 ps margin at the top, ended with 393 hold cells.

=========================== ============ ============== ========= ==========
cells, commit ac6af92       partition    4 partitions   top       block
=========================== ============ ============== ========= ==========
synthesized                 13,316       53,264         45,752    99,016
clock tree, ports, repair   1,977        7,908          25,196    33,104
hold cells                  71           284            667       951
in the final layout         15,364       61,456         71,615    133,071
requirements' estimate      26,000       104,000        18,000    122,000
=========================== ============ ============== ========= ==========

The block now holds 133,071 cells, 1.09 times the requirements' figure,
against 175,125 before. Hold cells fell from 42,514 to 951. The top's
largest class after its logic and registers is design and timing repair
(22,564 cells). It comes from the placement stage's repair (24,505 cells
there), which this rework did not touch, and which cells or nets it serves
was not looked at.

Top after the repair rework
---------------------------

The trial layout P34 of the rework after release 1.0
(runs/wcob/repair_rework.rst) was counted the same way, with ``make
report-cells`` on its stage databases. Global placement keeps none of its
repair, ``scan_en`` and the word selects get planned fanout trees at
placement, and the tree stage keeps its buffers out of the SRAM channels.

=========================== ======== ======== ========= ========= ======== ===========
class                       3_place  4_cts    5_route   6_repair  final    release 1.0
=========================== ======== ======== ========= ========= ======== ===========
synthesized logic           31,101   30,861   30,642    30,642    30,642   30,785
synthesized registers       15,003   15,003   15,003    15,003    15,003   15,003
clock gates                 44       44       44        44        44       44
clock tree buffers          0        846      846       847       847      941
planned fanout trees        1,198    1,152    1,150     1,150     1,150    none
port buffers                0        1,797    1,797     1,797     1,797    1,798
design and timing repair    15,816   16,049   16,388    16,388    16,394   22,564
hold cells                  0        158      1,240     1,246     1,249    667
cells                       63,162   65,910   67,110    67,117    67,126   71,615
=========================== ======== ======== ========= ========= ======== ===========

The repair class by the step that added it, from ``make report-repair``:

=========================================== =========== ===========
step                                        P34         release 1.0
=========================================== =========== ===========
repair within global placement              0           16,944
design repair (load_slew and max_length)    9,294       1,233
timing repair at placement                  5,377       3,335
later stages                                1,716       1,045
=========================================== =========== ===========

The hold cells of P34 by kind: 136 scan-in links, 92 SRAM inputs, 962
crossings (959 from the partitions' outputs into the top's register tree)
and 59 others. 1,082 of them come from the route stage, whose setup repair
on global-route estimates pads hold as well, and 3 from the last ECO round,
the first to time shift mode (431 in release 1.0). With the partitions as
in release 1.0, the block holds 61,456 + 67,126 = 128,582 cells against
the requirements' 122,000 (133,071 in release 1.0).

The whole sign-off run of commit d9dc54a from a clean checkout, the run of
release 1.1 (runs/wcob/signoff7.rst), built the top with the same flow.
Its cell reports and ``make report-repair`` on its databases gave the same
figures as the two tables above at every stage, so they stand for release
1.1 too.

Not checked
-----------

The kind of a hold cell comes from the netlist, not from the timer's worst
hold path, so a chain whose fan-in holds registers on two trees is a
crossing even when the path that needed it stays on one tree. Chains are
not traced through logic, and the 80 top cells and 1 partition cell that end
on a logic input are counted as other. The launch tree of every partition
output is taken at the partition's ``core_clk`` pin. At the top, 708 hold
cells reach endpoints of more than one kind, and 3 in the partition. The
partition instances count nothing at the top, because the partition is
counted at its own level. Over two runs on the shared machine the report
took 0.7 to 1.6 s on the final partition and 2.8 to 5.6 s on the final top,
and the commands of ``make report-cells`` read all eleven databases in 18 to
38 s.
