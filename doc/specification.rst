Cuphea-WCOB specification
=========================

Cuphea-WCOB is the write-combining ordering buffer behind one quadrant of the
GPU's coherent chip-to-chip fabric port. Four links from the PHY column bring
partial-store packets that arrive out of order. The block writes every store
into a reorder slot chosen by its source and sequence number, commits each
source's stores in sequence order, merges consecutive stores to one sector,
and hands them to the L2 on two home-slice ports. The GPU carries four of
these blocks. It is built in ASAP7 at a core clock of 1.0625 GHz (941 ps).

Everything seen at the ports (port lists, flit and packet formats, marker
words, CRC, sender rules, registers, the outcome when requests meet, reset
behaviour and the latency limit) is given in the Cuphea-WCOB interface page
and is not repeated here. This page explains how the block is built and why
its sizes are what they are.

This page describes release 1.2. It differs from release 1.1 only in the
register block and the tracker of the top. A configuration register,
``GAP_LIMIT``, sets the number of cycles after which an open gap is
reported, and ``IDENT`` reads ``32'h5743_0002``. Release 1.1 reports a gap
after a fixed 1,024 cycles and reads ``32'h5743_0001``. Release 1.2 is built
as an ECO on release 1.1's routed top, so its RTL and layout scripts are
release 1.1's with a patch (the release notes say how).

Levels and names
----------------

The block has two levels. The link partition is hardened once and its
abstract is placed four times.

============== ============= =========================== ================== =======================
level          module        instances                   planned cells      hardened
============== ============= =========================== ================== =======================
link partition ``wcob_link`` ``u_link0`` to ``u_link3``, 13,400 each        yes, placed four times,
                             west to east                                   all R0
top            ``wcob``                                  46,300 and 8 SRAMs yes, on the partition
                                                                            abstract
============== ============= =========================== ================== =======================

The planned cell counts are those of the sign-off limits, and they count
synthesized cells. They come from the first synthesis of each level and
differ from the customer's requirements, which estimate about 26,000 cells
per partition and 18,000 for the top (122,000 for the block). We record the
difference plainly, because neither level was padded or cut to meet an
estimate.

The partition comes out at about half its estimate because its logic is
smaller than estimated. The design review of the plan counted its listed
logic at about 10,000 cells. The link queue is the one size that the
requirements leave open (2 to 6 entries), and an entry adds only about 990
cells, so even the deepest queue leaves the partition near 13,400.

The top comes out at two and a half times its estimate, because the
estimate left out most of what the top holds. Its listed registers alone
come to about 14,600 flops, and the design review counted 35,000 to 40,000
cells once the muxes, repeaters and SRAM hold buffers around them are added.
In the first synthesis the link FIFOs (about 10,800 cells), the output
buffer (10,300), the tracker (8,000) and the skid registers (4,700) make up
most of the top.

The locked ``cells`` setting of each level is a ceiling at about twice the
planned count (27,000 for the partition, 92,500 for the top), and the size
check of sign-off allows synthesized cells up to 1.5 times that setting. The
limits also set a goal on die area, which follows the outline of the section
Outline below: 4,940 to 5,240 um2 for the partition and 75,600 to 80,300 um2
for the top.

The sign-off configurations are ``signoff/wcob_link.toml`` and
``signoff/wcob.toml``. The modes are ``func`` and ``shift``.

Clocks
------

================== ========= ========= ============================================= ================
clock              level     period    source                                        setup / hold
                                                                                     uncertainty
================== ========= ========= ============================================= ================
``core_clk``       both      941 ps    fabric PLL, die pin at the centre of the      28 / 8 ps
                                       south edge
``rx_clk0`` to     partition 1.6 ns    recovered by the PHY, one per lane, partition 48 / 8 ps
``rx_clk3``                            north edge
``l<L>_rx_clk<N>`` top       1.6 ns    the same sixteen clocks at the die's north    48 / 8 ps
                                       edge
``scan_clk``       both      10 ns     tester, south edge, ``shift`` mode only       48 / 8 ps
================== ========= ========= ============================================= ================

The sixteen rx clocks are asynchronous to ``core_clk`` and to each other. The
four lanes of a link come from one far-end transmitter, so they share a
frequency with arbitrary phase, but we still treat them as unrelated clocks.
Nothing crosses between lanes except through the core domain, and only Gray
pointers and synchronized status cross between the rx and core domains.

Data flow
---------

A store goes through the block in this order:

1. A lane captures its words on ``rx_clk<N>`` and writes them into its
   elastic buffer.
2. Deskew, in the core domain, reads one word from each lane as a 256-bit
   flit, once the lanes are aligned on the alignment marker.
3. The partition checks the CRC, decodes the packet and queues the store
   toward the top.
4. The top moves the store across the strip to a FIFO beside the banks and
   writes it into its slot.
5. The tracker notices when the head of a source can move, the commit engine
   reads the run of stores, merges them and sends them to a home port.
6. A release message returns the slots to the sender.

Link partition
~~~~~~~~~~~~~~

======================= ================ ========================================================
unit                    clock            contents
======================= ================ ========================================================
lane (``u_lane0`` to    ``rx_clk<N>``    input register, 8-entry elastic buffer (8 x 64 flops,
``u_lane3``)                             one clock gate per entry), Gray write pointer
                                         ``write_gray``
pointer crossing        both             ``u_write_gray_sync`` into the core,
                                         ``u_read_gray_sync`` back into the lane, two flops each
deskew (``u_deskew``)   core             marker search, alignment, flit register
                                         (``flit_valid``, ``flit_data``, ``flit_position``)
CRC                     core             CRC-32 over one flit per cycle
decode                  core             packet type, even-position rule, restart bit, drop
                                         counts
link queue              core             ``LINK_QUEUE_DEPTH`` stores of 331 bits toward the top
configuration queue     core             two requests toward the register block
======================= ================ ========================================================

Each lane's write pointer is a 4-bit Gray count. It and the read pointer
coming back are the only signals that cross between the lane and the core, so
there are two Gray buses per lane, eight per partition and 32 in the block.
The core reads a buffer word only after the synchronized write pointer shows
it.

Deskew drops words on each lane until a marker word is at the head. When all
four heads hold markers they are popped together as position 0, and after
that a flit is read in every cycle in which all four lanes hold a word. Once
aligned, markers are only looked for at position 0, so store data that
happens to equal a marker word is just data. A marker that waits for more
than eight cycles while another lane has none is dropped and the search goes
on. The lanes deliver one flit every 1.7 core cycles and the core can read
one a cycle, so once aligned the buffers stay nearly empty.

The CRC unit is an XOR network of 288 inputs (256 flit bits and the 32-bit
running remainder), about eight levels deep, inside one cycle. Decode then
looks only at flits at even positions for a packet type. A store takes an
even position and the odd one after it, and every one-flit packet is followed
by a pad, which the decoder ignores. Because packets start only at even
positions, one corrupted header can never make the decoder read data flits as
headers packet after packet.

The link queue holds ``LINK_QUEUE_DEPTH`` stores (source 4, sequence 7,
address 32, mask 32 and data 256 bits, 331 in all). The requirements allow 2
to 6 entries, and the depth is 6. The workload measures 1,167 stores per
1,000 cycles at depth 4 and at depth 6, above the required 1,150, so
throughput did not decide between them. We chose 6 at the first synthesis
because it is the allowed depth nearest to the requirements' estimate of
26,000 cells: the partition synthesized to 11,390 cells at depth 4, and each
entry adds about 990. The two entries above depth 4 are therefore logic added
toward a size, about 2,000 cells per partition that the throughput does not
need. The configuration queue holds two requests. The decoder never waits, so a
packet that finds its queue full is dropped and counted, as the interface
page describes.

Top
~~~

=================== ======================================================================
unit                contents
=================== ======================================================================
link receive        a two-entry skid beside each partition's south pins, one buffered hop
                    across the strip, and a three-entry link FIFO beside the bank arbiters,
                    under credits returned over the same hop
slot check          window check, full-slot check, ``SLOT_DROPS``
bank arbiters       one per bank: commit read first, then writes in round-robin order,
                    with reservations
banks               four banks, each one ``wcob_sram_data`` (256 x 256) and one
                    ``wcob_sram_meta`` (256 x 64, address and mask)
tracker             valid bitmap (1,024 flops), 7-bit head per source, window registers,
                    gap timers
head check          run cut and 16-way round-robin, one cycle
commit              read registers, merge, an output buffer of four columns of three
                    entries, two home-port registers
release             one message per committed run on the credit port
register block      configuration requests of four links in round-robin order, the gap
                    limit
=================== ======================================================================

The store interface between partition and top carries a full store in one
cycle. The skid drives ``store_ready`` from a register, and from it a store makes
one buffered hop of about 300 um into the link FIFO, so no signal crosses
the strip twice in one cycle.

Memories
~~~~~~~~

Both SRAMs are single-port, take one access a cycle, return read data one
cycle after the access (218 ps clock to output) and need 50 ps of setup and
hold on every input. They have a typical view only, so their timing carries a
10% derate and every figure that rests on them is an estimate. They sample
their own inputs, so the bank arbiter drives the macro pins straight from the
link FIFO heads and the registered run, without an extra input register.

Slots and banks
---------------

There are 1,024 slots, 64 for each of 16 sources. The slot of a store with
source ``s`` and sequence number ``q`` sits in

* bank ``(q[1:0] + s[1:0]) mod 4``
* row ``{s[3:0], q[5:2]}``

and ``q[6]`` is the wrap bit, which only the window check uses. For example,
source 5 with sequence number 39 (``7'b010_0111``) goes to bank
``(3 + 1) mod 4 = 0`` and row ``{4'b0101, 4'b1001} = 89``.

Four consecutive sequence numbers of one source always fall in four different
banks, so a run of four reads all banks once. The rotation by source spreads
sources that start together. After a reset all sources start at sequence 0,
and without the rotation every link would write bank 0, then bank 1, in step.
With it, sources 0 to 3 start in banks 0 to 3.

A store is written when it is inside its source's window,
``(q - head) mod 128 < 64``, and its slot is empty. Otherwise it is dropped
and counted in ``SLOT_DROPS``. Take source 2 with head 10 whose store 10 was
lost while 11 to 73 arrived. A sender that overran its credit and sent 74
would hit slot 10, which is empty, but ``(74 - 10) mod 128 = 64`` puts it
outside the window and it is dropped. This is why the store port carries the
seventh bit.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank grants one access a cycle. A commit read always wins its bank.
Writes from the four link FIFOs to one bank are granted in round-robin order.
A write refused in two cycles sets a registered reservation of its bank, and
the head check cuts later runs at a reserved bank until the write is done, so
no link can be starved by commit reads. The valid bit of a slot is set at the
edge at which its write is granted and the SRAM samples it.

Head check and commit
---------------------

The tracker keeps, for every source, the valid bits at ``head`` to
``head + 3`` in window registers, updated with the bitmap and the head. Picking
four bits out of a 64-bit bitmap by a binary head would take six mux levels,
so only the run cut and the round-robin are left in the head-check cycle.

In the head-check cycle, each source's run is its window bits cut at the first
empty slot, at a bank that a waiting write has reserved, or at a bank whose
output column has no free entry. The head check counts the free entries of
each column, including those that runs in flight will use, so the pipeline
after it never has to stall. One source
with a non-empty run is chosen by a 16-way round-robin. At the end of the
cycle the chosen source, head and run length (1 to 4) are registered, the
run's valid bits clear, the head advances and the release message is sent.

For example, source 2 with head 10 and valid bits 1, 1, 0, 1 at 10 to 13 has a
run of two (10 and 11). If the bank of 11 is reserved, the run is one.

The pipeline after the head check has no stalls:

========= ==============================================================
cycle     work
========= ==============================================================
0         head check, run registered, valid bits cleared, head advanced
1         run reads its banks (one slot per bank), release message registered
2         read data registered beside the banks
3         merge, transfers written into the output buffer
4 onward  a home port offers the transfer until it is taken
========= ==============================================================

A write that closes a gap sets its valid bit at the edge of its grant, so the
head check sees it in the next cycle, and the read comes one cycle after that.
A read therefore always returns the new data. A slot freed at cycle 0 can be
written again only after its read, because the read owns the bank in cycle 1.

Merge takes consecutive stores of the run with the same sector address: the
mask is the OR of their masks and each byte comes from the latest store whose
mask bit is set. A run of 10, 11 and 12 with sectors X, X and Y becomes two
transfers, 10 and 11 merged to X, then 12 to Y. A transfer goes to home port
P, the XOR of all 32 sector address bits. This keeps a sector on one port and
spreads power-of-two strides over both (sector ``0x200`` goes to port 1,
``0x201`` to port 0).

Order over two ports
~~~~~~~~~~~~~~~~~~~~

Stores of one source must reach the L2 in sequence order, even when they go
to different ports. The output buffer orders its entries by age (an age
matrix). A transfer is held back while an older transfer of its source waits
in the buffer or in the other port's register. Each port loads the oldest of
its transfers that nothing holds back, and keeps it in its register until
``home<P>_ready``. Order between sources is free.

The port registers of the current cycle decide what is held back. A
transfer may follow an older one of its source on the same port in the next
cycle, because the older one leaves first from the same register. On the
other port it waits until the register holding the older one is empty, one
cycle later. ``home<P>_ready`` therefore reaches only the load enables and not
the selection.

The plan first let each port offer only its oldest entry. With queue 0 holding
A0, A3, B0, B3 and queue 1 holding A1, A2, B1, B2 (sources A and B) the two
heads wait on each other at every step and the block gives one store a cycle,
below the rate needed. With the oldest eligible rule, port 0 offers B0 while
A3 waits, and both ports stay busy.

Release and reset messages
--------------------------

Each committed run sends one message on the credit port with its source and
length (1 to 4), at most one a cycle. A source may have at most 64 unreleased
stores, and every source owns its 64 slots, so a store held behind a gap sits
in its own slot and never blocks another source or the missing store.

After a core reset the credit port sends a message with count 0 for each
source, sources 0 to 15, one a cycle, starting in the first cycle after reset.
Each link then drops stores until a restart packet arrives on it, because
stores sent before the sender learned of the reset may still be on the way.
The restart-seen bit of each link is readable in ``LINK_STATUS``. The sender
sends a restart packet, reads ``LINK_STATUS`` over that link, and repeats both
until it reads the bit, since a restart that arrives before the link has
realigned is lost. The read is lost in the same way, and then gets no
response at all, so the sender gives it up after the response time given
under Configuration below and repeats both. The protocol models below fixed
the remaining details of this exchange.

Gap timer
---------

While a source's head slot is empty and any of its other slots is full, its
timer counts core cycles. When the count reaches the limit in ``GAP_LIMIT``
the source's bit in ``GAP_STATUS`` is set and stays set until the sender
clears it, and the timer starts again. The limit resets to 1,024 and software
can lower it to as little as 1, where a fabric's retry loop is shorter than
1,024 cycles and the sender should learn of a gap sooner. The interface page
gives the register and what a write does to timers that are counting.

The sender keeps every store until it is released, and when it reads a set
gap bit it sends the oldest unreleased store of that source again. Stores lost to a CRC error or a lane reset are
recovered this way. A copy that arrives after the first finds its slot full,
or behind the head, and is dropped and counted.

Configuration
-------------

Configuration requests arrive as one-flit packets on any link. Each partition
queues at most two, and the sender keeps at most two outstanding per link, so
the queue only fills when the sender breaks that rule. The register block in
the top serves the four links in round-robin order, one request a cycle, and
answers on the response port with the link and tag. A stalled response
therefore never blocks stores on the same link. The registers are listed in
the Cuphea-WCOB interface page, section Configuration registers.

A request can be lost on its link (while the link searches for its marker,
to a CRC error, or in a flit that an alignment loss drops) and then gets no
response. The sender learns of the loss only by waiting, so the block
states a response time: a decoded request is answered within 32 core
cycles of the last lane word of the pad after it, not counting cycles in
which ``config_rsp_valid`` is high and ``config_rsp_ready`` is low, that
is, cycles in which the fabric holds back a response that the block
offers. The sender cannot see ``config_rsp_ready``, so the count leaves out
only cycles that its side knows and adds to its own delays. The time runs
from the pad because the decoder takes a one-flit packet only once the flit
after it has arrived. With ``config_rsp_ready`` high the stages add up as
below.

============================================== =========================================
stage                                          worst, core cycles
============================================== =========================================
lane words to the deskewed flit register       12 (the latency limit, 2 ``rx_clk`` and 8
                                               core cycles)
decoder, from the pad to a committed entry     3
configuration queue to the capture register    3, while the capture register still holds
                                               the link's previous request
capture register to the request register       4, behind one request of each other link
request register to the response queue         1
response queue to the transfer                 1
total                                          24
============================================== =========================================

The stated 32 cycles leave 8 cycles of margin. A request waits on the
response queue only while the queue holds two responses. The queue reaches
two only at the end of a cycle in which it offered a response that the
fabric held back, which the count leaves out, and in the next counted cycle
one response leaves. A cycle in which no response is offered holds nothing
back, so it counts whatever ``config_rsp_ready`` is, and the time runs out
also where the fabric raises ready only while a response is offered, as it
may. The handshake check (``make check-handshake``) sends two requests per
link on all four links with ready always high, high at random in half the
cycles and in one cycle of ten, high only in cycles in which
``config_rsp_valid`` is high, and high only in such cycles at random in
half of them. The worst response took 16 counted cycles (commit cb24bb4).

Resets, scan and clock gating
-----------------------------

=========================== ========== ======================================================
reset                       domain     treatment
=========================== ========== ======================================================
``core_rst_n`` (top pin)    core       asserted asynchronously, synchronized by
                                       ``wcob_reset_sync``, then one register stage per
                                       partition drives the partition's ``core_rst_n``
``core_rst_n`` (partition)  core       a synchronous input, already pipelined by the top
``rx_rst<N>_n``,            one lane   synchronized in its own lane domain by
``l<L>_rx_rst<N>_n``                   ``wcob_reset_sync``
=========================== ========== ======================================================

Every reset synchronizer is followed by two plain flops on the same clock, so
that assertion is synchronous too. Without them an assertion just before an
edge can reach some synchronous-reset flops in one cycle and others in the
next. In that cycle an output valid could still be high while the state
behind it is already cleared, and a stale store could reach the L2.

Each domain can be reset alone. While any lane of a link is in reset, or the
core is, the core side holds all four read pointers of that link equal to
their synchronized write pointers. The buffers then read as empty, deskew
searches again, and a packet in progress is dropped. Overflow is only counted
while the link is aligned. No port accepts a transfer while the logic behind
it is in reset. The effect of each reset at the ports is given in the
Cuphea-WCOB interface page, section Resets.

Every flop other than the reset synchronizers has a synchronous reset or
none, because the ASAP7 scan flops have no asynchronous reset. For full scan,
``test_mode`` selects ``scan_clk`` at every clock root through a
``wcob_clock_mux`` (the top's ``core_clk``, and in each partition its
``core_clk`` and four ``rx_clk`` pins). Each partition has eight chains and
the top eight more, brought out as ``scan_in[39:0]`` and ``scan_out[39:0]``.
Chains are ordered by clock tree with a lockup latch wherever a chain changes
tree, and no chain ends on the first stage of a synchronizer. Clock gates
(``wcob_clock_gate``, test enable on ``scan_en``) enable each buffer entry,
queue entry, FIFO entry and read register.

Floorplan and clocking
----------------------

The die is a strip of about 4:1 between the PHY column (north) and the L2
home-slice crossbar (south). The four partitions sit in a row along the north
edge, each under its PHY, with lane pins and rx clocks on their north side
and the store, configuration and scan pins on their south side. The eight
SRAMs form one row along the south edge, two banks either side of the
centre, with the data and meta macros of each bank facing one logic channel.
The tracker, head check, commit and output buffer sit between the SRAM
groups above the home ports, and ``core_clk`` enters at the centre of the
south edge. Partitions route signals on M1 to M6, the top up to M7, and M8
and M9 carry power. The macros block M1 to M4, so top routes pass over them.
The page Floorplan and clocking gives the placement and pins as the flow
builds them.

``core_clk`` runs from the south pin on a buffered trunk east and west along
the top's logic band, with taps to the four partition pins and to the bank
and commit clusters. The partition taps are matched to within about 20 ps.
Without that the near partitions would be clocked 60 to 75 ps early and the
store interface would have hold problems. Each ``rx_clk`` tree stays inside
its lane column. Gray launch flops and first synchronizer stages are placed
together at the south edge of the lane column.

Power and threshold voltages
----------------------------

The static IR-drop limit of 3% per rail is split between the levels because
their drops add. A partition may use 0.75% and the top 2.25%, which at the
nominal 0.7 V is about 5 mV inside a partition and 16 mV in the top. The
macros are counted at 12 mW per data SRAM and 5 mW per meta SRAM, 68 mW for
the eight. The top's mesh on M8 and M9 is fed at the bump positions given to
sign-off. SLVT cells are at most 32% of the cells of each level. Synthesis
and repair use the regular and low thresholds first and SLVT only where a
path still fails, and the share is checked per level.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

A link delivers one flit per rx cycle, which is 625/1062.5 = 0.588 flits per
core cycle. A store takes two flits, so four links carry

   4 x (625 / 1062.5) / 2 = 1.176 stores per core cycle.

Every 256 flits there is a marker and the pad after it, so 254 of 256 flit
slots carry packets:

   1.176 x 127 / 128 = 1.167 stores per core cycle.

The locked goal is 1,150 stores per 1,000 cycles in the workload run with
every home port ready. That leaves 1.5% for configuration packets, queue
effects and measurement. Configuration and restart packets cost two flit
slots each (packet and pad), so the workload sends none during the
measurement.

The rest of the block has more room than the links:

================================ ======================== =========================
stage                            capacity per cycle       load at 1.167 stores
================================ ======================== =========================
one bank                         1 access                 2 x 1.167 / 4 = 0.58
head check and commit            1 run of up to 4 stores  needs runs of 1.17 on average
home ports                       2 transfers              at most 1.167
link FIFO write (one link)       1 store                  0.29
================================ ======================== =========================

Each store costs its bank one write and one read. Spread evenly over four
banks, that is 0.58 accesses per bank and cycle, so a bank is busy a little
over half the time. The bank rotation by source is what keeps sources that
start together from crowding one bank. The commit engine serves one source a
cycle, so the average run must be 1.17 stores once the block is busy, and
runs grow on their own when the head check falls behind.

Elastic buffer depth
~~~~~~~~~~~~~~~~~~~~

A lane buffer must hold the lane-to-lane skew plus the time for a read to
come back to the lane as free space. Take the early lane writing word ``k``
at time 0. The late lane writes its word ``k`` up to 3.2 ns later (the skew
limit of two words). The core reads flit ``k`` after the late lane's write
pointer has crossed, and the early lane may write word ``k + 8`` into the same
entry at 12.8 ns only if the read pointer has crossed back by then.

===================================================== ===========
step                                                  time (ns)
===================================================== ===========
skew of the late lane                                 3.20
Gray wire into the core (at most)                     0.60
core: phase, two synchronizer flops, compare and read 3 x 0.941
Gray wire back to the lane (at most)                  0.60
lane: phase and two synchronizer flops                3 x 1.6
total                                                 12.02
===================================================== ===========

That is 0.78 ns inside the 12.8 ns that eight entries give. One more
register in the pointer loop costs up to 1.6 ns and would break it, so no
pipeline stage may be added in the loop. Spare latency goes after the read.

Lane-to-core latency
~~~~~~~~~~~~~~~~~~~~

Counted from the rx edge that captures the last lane word of a flit:

============================================== ====================
step                                           cycles
============================================== ====================
input register                                 rx edge 0
buffer write and Gray pointer update           rx edge 1
phase and Gray wire into the core              up to 1 core
two synchronizer flops                         2 core
compare pointers and read                      1 core
flit register                                  (counted above)
============================================== ====================

That is 2 rx plus 4 core cycles, 6.96 ns, with at most 0.6 ns more for the
Gray wire, against the limit of 2 rx plus 8 core cycles (10.73 ns). The
margin of about three core cycles may hold a registered read mux after the
read. The latency bench measures this at the extreme lane phases.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers.

=============================== =============================================== ==============
interface                       arithmetic                                      left for logic
=============================== =============================================== ==============
home outputs, credit, response  941 - 28 - 470                                  443 ps
ready inputs                    941 - 28 - 380                                  533 ps
lane inputs (against the pin)   1600 - 48 - 720, plus the 350 ps rx insertion   1,182 ps
store interface hop             941 - 28, skid register to link FIFO            913 ps
=============================== =============================================== ==============

The home outputs leave straight from the offer registers, which are placed
against their pins (the review estimated about 400 of the 443 ps). The ready
inputs drive only the valid and load enables. The lane inputs go straight
into the capture register under the pin, so their hold check (720 ps against
350 ps of insertion) is the one to watch. The hop across the strip is about
500 ps at the slow corner.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

=============== ========================== ============================================
clock           limit                      plan
=============== ========================== ============================================
``core_clk``    595 ps insertion           trunk to the partition pins plus about
                                           150 ps inside a partition, about 400 to
                                           450 ps in all
``core_clk``    100 ps skew through the    partition taps within 20 ps, the top's sinks
                hierarchy                  balanced to the partition pin plus its tree
``rx_clk``      350 ps from the partition  one short tree per lane column
                pin
``rx_clk``      80 ps skew in each domain  lane column only
Gray buses      600 ps per bit, 300 ps     launch and first synchronizer flops placed
                spread per bus             together
=============== ========================== ============================================

Outline
~~~~~~~

The partition outline comes from its synthesized area at 58% utilization,
and the strip is solved for a ratio of about 4:1 with channels of at most 12
um. With a strip of height ``H`` and width ``W = 4H``, partitions of core
height ``h`` and width ``w``, and the 84 um SRAM row below a 12 um channel,

* ``H = h + 12 + 84`` (margins aside)
* ``W = 4 (w + 12)``, so ``w = H - 12``
* ``h w = A / 0.58`` for a partition cell area ``A``

For the plan's first guess of 26,000 cells at 0.12 um2, ``A`` is 3,100 um2,
the core is 5,400 um2, and ``(H - 96)(H - 12) = 5,400`` gives ``H`` of about
140 um, ``W`` of about 560 um and partitions of about 128 x 44 um. Flops
with scan are about 0.36 um2, three times the logic average, so the real
area must come from synthesis. The first synthesis corrected these figures,
and the page Floorplan and clocking derives the outline the flow uses.

================================= ======================== ================================== ============================
quantity                          first guess              first synthesis (depth 6)          planned
================================= ======================== ================================== ============================
partition cells                   26,000                   13,365, of which 5,359 registers   13,400
partition cell area               3,100 um2                2,353 um2, 2,743 um2 with scan
                                                           flops
partition core at 58%             5,400 um2                4,729 um2 (128.7 x 36.7 um)
partition outline                 about 128 x 44 um        130.90 x 38.88 um with margins     4,940 to 5,240 um2
top cells                         18,000                   46,272 and 8 SRAMs                 46,300
strip                             about 140 x 560 um       139.1 x 556.4 um                   556.4 x 140.1 um,
                                                                                              75,600 to 80,300 um2
================================= ======================== ================================== ============================

The function listed in this page accounts for both counts. Nothing was left
out to reach a size, and nothing was added but the link queue's two entries
above depth 4 (section Link partition). Layout adds clock trees, port buffers,
repair and hold cells. The routed layout of release 1.1 (commit d9dc54a)
holds 15,364 cells in the partition and 67,126 in the top, taps and fill
apart, or 128,582 for the block, of which 1,533 are hold cells. Release 1.0
(commit ac6af92) held 71,615 in the top and 133,071 for the block. The layout of commit
9cd2ce7 held 175,125, with 42,514 hold cells, before the scan chains were
stitched by clock leaf and the hold margins set from measurement. The run
record Cells by class and hold cells by endpoint gives the breakdown at
every stage.

RTL freeze
----------

The RTL of both levels is frozen at commit dc79859. Every layout, sign-off
run and report recorded in runs/ was made from that RTL. From there on an RTL
change needs a reason from a report, a review finding or a failing test, and
its commit names the reason.

Protocol models
---------------

Two Murphi models were checked before the slot and commit logic was relied
on. ``make model`` builds and runs them (it needs the ``rumur`` package) and
also runs the broken variants below, each of which must fail with the
message given. Each run uses four threads. The figures are those of the
run made with the configuration time-out of sender rule 4 added.

================================= ============ ============ ======== ==========================
model                             states       rules fired  time     result
================================= ============ ============ ======== ==========================
store protocol                    3,005,892    12,401,464   54 s     no error, both liveness
                                                                     properties proved
commit pipeline                   2,549,376    28,899,328   109 s    no error, no deadlock
store protocol, restart not       56           98           < 1 s    current store dropped
repeated                                                             before restart
store protocol, reads never       477,828      1,860,574    9 s      every link can reach
given up                                                             running
store protocol, tag used again    11,288       30,104       < 1 s    late response taken for
while a response can arrive                                          the current read
store protocol, no bound on a     1,688,383    6,439,114    7 s      head never passes the
copy's stay (window 3)                                               sender
commit pipeline, no order rule    1,111        4,429        < 1 s    home port out of
                                                                     sequence order
================================= ============ ============ ======== ==========================

Store protocol model
~~~~~~~~~~~~~~~~~~~~

The store protocol model has a sender, two links and the block, with one
source, a window of 2 slots and sequence numbers modulo 4 (with the wrap
bit). Each link is in order, the two links reorder against each other, and
each link may lose up to two packets of any kind in a run: stores, restarts
and ``LINK_STATUS`` reads, as a CRC error, a lane reset or the marker search
loses them. The block takes one core reset. Release messages and
configuration responses return on one path. Each read carries a tag with
two values, and the response returns it. The sender may give a read up once
neither the read nor the restart ahead of it is still on the link, which is
what the block's response time guarantees when the time-out expires, while
the response may still be on its way back. A state that receives a message
it does not expect is an error.

The model checks that no stale or misplaced store is committed, that a store
sent after the sender saw the restart bit is never dropped for lack of one,
that the head never passes what the sender has sent, that no late response
is taken as the answer to the read the sender waits for, and two liveness
properties: from every state all stores can still be released, and every
link can still reach its running state. Rumur checks a liveness property as
a state in which it holds being reachable from every reachable state, so a
link that waits for ever on a lost read fails it even where the other link
carries the stores.

Each protocol choice below was turned off once, and the model then failed as
listed. The decisions are binding on the sender and are part of the design.
Every row was run on the model as it stands. The row of the bounded stay
takes a window of 3 and one loss per link, because with a window of 2 no gap
opens while a release is on its way, so no copy can fall a window behind.

=================================== ========================================== =========================================
choice turned off                   counterexample                             decision
=================================== ========================================== =========================================
reads given up after the response   after the core reset the restart on one    the sender gives a request up once the
time                                link is taken and its read lost, and the   response time has passed without its
                                    link waits for ever (477,828 states)       response, and sends the next restart
tag not used again while a          a read given up is answered late, the      a tag is used again only once no
response can arrive                 next read takes its tag, and the late      response with it can reach the sender,
                                    answer is taken for it (11,288 states)     and a response that matches no
                                                                               outstanding request is ignored
restart repeated until the bit is   the only restart is lost, and the link     the sender repeats restart and a
read                                drops the first current store (56 states)  ``LINK_STATUS`` read until it sees the bit
one restart per ``LINK_STATUS``     a restart sent before a core reset is      the sender sends the next restart only
read                                still on the link, sets the bit after      after a read has shown the bit clear or
                                    the reset, and stores sent before the      has been given up, never while a read is
                                    sender saw the reset are committed         outstanding
                                    (36,664 states)
release messages and responses      a response with the bit set by such a      release messages and configuration
return in order                     restart overtakes the count-0 messages,    responses must reach the sender in the
                                    and the sender's old stores are committed  order the block sent them
                                    (2,857 states)
idle resend                         a quiet source loses its last store and    the sender resends its oldest
                                    no later store opens a gap (deadlock,      unreleased store when a source has had
                                    82,389 states)                             no release for longer than a store can
                                                                               stay on a link
bounded stay of a copy on a link    a resent copy waits on one link while      a copy must reach its slot, or be lost,
                                    the head moves more than a window past     before its source commits 64 newer
                                    it, and it is taken as a new store         stores (see below)
                                    (1,688,383 states with a window of 3)
responses to stale reads ignored    no error, since the tags alone tell such   kept in the sender as a safeguard
                                    responses apart (3,005,892 states, 54 s)
=================================== ========================================== =========================================

The bound on a copy's stay holds in the block by arithmetic. A store waits
behind at most the link queue (``LINK_QUEUE_DEPTH``), the skid (2) and the
link FIFO (3), and a write waits only a few cycles for its bank because of the
reservation, so a store reaches its slot within about 40 core cycles of its
last lane word.
For the head to pass a copy of sequence ``q`` by a full window, store
``q + 64`` must be released, sent and committed after the copy was sent,
which takes the sender's release round trip plus a full pass through the
links. The bench measures the longest stay of a store so that this stays
true.

The store protocol model leaves out the flit level (markers, CRC, pads),
runs longer than one store, windows above 2 (3 in the variant above; the
model with a window of 3 and two losses per link took 271 s, close to the
five-minute limit), the configuration queue limit, the gap timer (the bit
may set only when no copy of the head store is on a link, because 1,024
cycles outlast any stay), more than one source (sources share only the
return path in this model), more than two losses per link and more than one
reset per run. Of the configuration requests it models only the
``LINK_STATUS`` reads of the handshake, and it takes the response time as
given: the time-out fires only once the read has left the link, which the
handshake check measures on the RTL. The gap bit is read and cleared by the
sender in one step.

Commit pipeline model
~~~~~~~~~~~~~~~~~~~~~

The commit pipeline model runs the tracker and commit path cycle by cycle
with two sources, two links, two banks, a window of 4 slots per source
(sequence numbers modulo 8), runs of up to two, a link FIFO of one entry per
link and output queues of two entries per port. It has the valid bitmap, the
window registers, the one-cycle head check with the room rule, the
registered run, the bank arbiters with read priority and reservations, the
SRAM read one cycle after the head check, merge by sector, and the two
ports with the oldest eligible rule and random ready. The sender puts each
source's next store on either link in any cycle, and sees a release in the
cycle after the head check. It checks that a read returns the store that was
written, that no store of the sender is dropped, that no slot is written while
it is committed, that the window registers equal the bitmap, that the output
queues never overflow, that each source leaves in sequence order, that a
write is refused at most twice, that a port is never idle while one of its
transfers may leave, and that no state is stuck.

========================================= ============================================ ==========================================
run                                       result                                       decision
========================================= ============================================ ==========================================
order rule removed                        home port out of sequence order              the order rule stays (broken variant
                                          (1,171 states)                               kept in tests/cases/)
each port offers only its oldest entry    home port idle while a transfer may leave    each port offers its oldest eligible
                                          (85,950 states)                              transfer
window of 2 slots with runs of 2          window registers disagree with the bitmap    window register update needs a window of
                                          (62 states)                                  at least two runs (64 against 8 holds)
reservation removed                       no error, writes refused at most twice       at this size the model cannot build the
                                                                                       read pressure that starves a write, so
                                                                                       the reservation is covered by the bench
========================================= ============================================ ==========================================

The model finds the age of a transfer from its first sequence number and a
per-source count of transfers that have left, instead of an age matrix. Both
give the same order, because the transfers of one source enter the buffer in
sequence order. What holds a transfer back is taken from the registers of the
current cycle, as in the block.

The commit pipeline model leaves out the link partition and the hop across
the strip, the gap timer, core reset, configuration, lost and repeated
stores, and sender reordering within one link. It has two banks instead of
four, runs of two instead of four, and two output entries per port instead of
four columns of three.
Sectors follow a fixed pattern (pairs of consecutive stores share a sector,
and the two sources are out of step), which gives both merged runs and runs
split over the two ports.

Bench tests from the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample is a bench case. The bench sees only the ports, so it
makes the traffic that leads to each case and judges what leaves the block.

=============================================== ===================== ==================================================
case                                            bench run             what the run checks
=============================================== ===================== ==================================================
restart taken and its read lost, the link       handshake check,      the first read on link 1 after its restart has a
waits for ever without the time-out             ``read_crc``          bad CRC. The sender gives it up after the response
                                                                      time, the next read shows the bit and stores
                                                                      flow. Without the time-out the run fails
late response after a read is given up          handshake check,      responses whose tag matches no outstanding request
                                                ``bound``             are counted and ignored. None came in a passing
                                                                      run. The run with a bound one cycle short gives
                                                                      requests up early and sees late responses
lane reset that drops the first restart after   ``test=core_reset``   the lanes of link 3 are reset with the core and
a core reset                                                          come back after the first restart was sent. The
                                                                      handshake completes after two or more restarts
core reset while a restart and a                ``test=core_reset``   the reset falls as the read behind a restart
``LINK_STATUS`` read are on a link, old stores                        leaves for link 3, while links 0 to 2 carry
must not commit                                                       stores that the sender sends for 60 more cycles.
                                                                      No release comes between the count 0 messages and
                                                                      the restart, and old stores are dropped
quiet source whose last store is lost,          ``test=recovery``     source 13 loses its last store and sends no more.
recovered by idle resend                                              The store is released after the time-out resend,
                                                                      with its ``GAP_STATUS`` bit clear
resent copy arriving after its original         ``test=recovery``     a copy of that store sent after its release makes
committed, dropped and counted, with the                              ``SLOT_DROPS`` read exactly 1. The run prints
longest stay of a store reported                                      ``FIGURE max_store_stay_cycles``
two sources with the queue pattern above, both  ``test=order``        every source writes consecutive sectors from an
ports ready                                                           aligned base, so any two sources whose runs start
                                                                      on the same port queue A0 A3 B0 B3 on one port and
                                                                      A1 A2 B1 B2 on the other. Order per source over
                                                                      both ports, 1,150 stores or more per 1,000 cycles
write refused by commit reads until its bank is ``test=backpressure`` three bank batches with both ports ready, so all
reserved, and a slot written again in the       and the slot reuse    links write one bank while it is read for
cycle after its release                         check                 commits. No store dropped, every store released
                                                                      within 384 cycles. The slot reuse check drives
                                                                      the store ports inside the block, brings store
                                                                      q + 64 to its bank in the read cycle after slot
                                                                      q is released, and sees it refused there and
                                                                      written in the next cycle
=============================================== ===================== ==================================================
