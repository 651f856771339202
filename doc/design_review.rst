Cuphea-WCOB design review
=========================

The plan was reviewed twice by reviewers who had no part in it and were given
only the requirements and the plan. They worked concrete cases through it
and reported only faults they could show. The first review found the twelve
faults in the first table, the second review the six in the second table,
one more was found while the port lists were fixed, and two in the layout.
The specification carries every fix, and no requirement was eased. The protocol models later
added four rules for the sender, which the specification lists under
Protocol models.

The last column names the bench run (``test=NAME``), the record in runs/ or
the check that covers each case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A commit read and a write meet at a far bank. If the read wins in the
       head-check cycle, the grant and the valid-bit update wait for that
       cycle's round-robin. Head check, 100 um to the bank, arbitration and
       back to 256 valid bits come to about 1,040 ps at the slow corner with
       OCV, all in SLVT, against 913 ps. Selecting a 64:1 window by a binary
       head adds six more levels.
     - high
     - The chosen run is registered and reads its banks one cycle later, so
       the arbiters see only registered requests. Each source's four window
       bits are kept in registers.
     - placed timing of ``wcob`` at the slow corner (runs/), ``make model``
   * - 2
     - All sixteen sources start at sequence 0 after a reset, link L
       carrying sources L, L+4 and so on. With the bank taken from
       ``seq[1:0]``, all four links write bank 0, then bank 1, in step. Each
       store costs its bank a write and a read, so the block manages about
       0.6 stores a cycle against 1.176, and the link queues overflow after
       about 63 cycles.
     - high
     - Bank ``(seq + source) mod 4``, row ``{source, seq[5:2]}``.
     - ``test=workload`` with sources in step
   * - 3
     - Source 2 commits store 7 to sector ``0x200`` (port 0, three entries
       waiting) and store 8 to sector ``0x201`` (port 1, empty). Store 8
       leaves two cycles before store 7, so a flag can overtake its payload.
     - high
     - Stores of one source leave in sequence order over both ports.
     - ``test=order`` with unequal queue occupancy, ``make model``
   * - 4
     - Store data bits [191:128] equal lane 2's marker word. Deskew sees a
       marker on one lane, declares alignment lost and drops the packet, and
       does so again on every resend, so the source's head blocks for good. A
       data flit equal to all four marker words is taken as a marker.
     - high
     - Markers recur at a fixed interval, and once aligned they are only
       looked for there.
     - ``test=markers``
   * - 5
     - The core is reset while the lanes run. Stores sent before the sender
       learns of the reset (sequence 37 to 45) fill the cleared slots, the
       new 37 to 45 are dropped as window violations, and the old data is
       committed.
     - high
     - After reset the credit port sends a count-0 message for each source,
       and each link drops stores until a restart packet arrives.
     - ``test=core_reset``, ``make model``
   * - 6
     - At four words of lane skew, the early lane writes word k+8 12.8 ns
       after word k, but the read pointer for word k comes back through both
       synchronizers only 0.14 to 0.38 ns before that, without wire and Gray
       bus delay. Any stage added in the loop breaks it, so overflow is
       flagged, or a word lost, at the promised skew.
     - high
     - Skew limit of two words (3.2 ns), no added stage in the pointer loop,
       overflow judged from synchronized pointers and counted only while
       aligned.
     - ``test=skew``, latency bench at the extreme phases
   * - 7
     - Source 2's head is 10 (store 10 lost) and 11 to 73 are full. A sender
       that overruns sends 74, which maps to the empty slot 10, is accepted
       and commits as 10.
     - medium
     - A wrap bit above the six slot bits. A store with
       ``(seq - head) mod 128`` of 64 or more is dropped and counted.
     - ``test=window``
   * - 8
     - Lane 2 is held in reset for 10 us. Lanes 0, 1 and 3 wait with markers
       at their heads, fill within 12.8 ns, count overflow some 6,000 times
       and then align on markers that are 10 us old.
     - medium
     - While any lane of a link is in reset, all four read pointers follow
       their write pointers. A marker that waits longer than the skew limit
       is dropped.
     - ``test=lane_reset``
   * - 9
     - Stores to every other sector all have address bit 0 clear, so with
       the port taken from that bit they all go to port 0 at one a cycle,
       below 1.176.
     - medium
     - Port is the XOR of all 32 sector address bits.
     - ``test=workload`` with strided addresses
   * - 10
     - The ``core_clk`` root is at the south centre. The pin of ``u_link1``
       is 142 um nearer than that of ``u_link0``, so it is clocked 58 to 75
       ps early at the slow corner. With tree skew the hierarchy exceeds 100
       ps, and hold from ``u_link1``'s queue to the top's skid register is
       short by up to 35 ps at the fast corner.
     - medium
     - The four partition taps are balanced to within about 20 ps.
     - skew and insertion report through the hierarchy, flat hold at the
       fast corner (runs/)
   * - 11
     - The top's listed registers come to about 14,600 flops, or 35,000 to
       40,000 cells with muxes, repeaters and SRAM hold buffers, against
       18,000. The partition's listed logic is about 10,000 cells against
       26,000, and the queue depth moves it only 660 cells a step.
     - medium
     - The transport and bank input registers are dropped. Both levels are
       counted at the first synthesis and the planned sizes corrected,
       without cutting function. The link queue depth is set as the
       specification's section Link partition says.
     - first synthesis of each level (runs/)
   * - 12
     - The 5,400 um2 partition outline was sized at 0.12 um2 a cell, but
       scan flops take 0.36 um2, so utilization would be about 44%. The band
       between the partitions and the SRAMs came out at 20 um against the
       12 um channel limit.
     - medium
     - The outline is sized from the synthesized area at 58%, and the band
       above the SRAM row is a channel of at most 12 um.
     - floorplan check in CI

Second review
-------------

In each case the fault held for the plan as it stood after the first review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix in the specification
     - covered by
   * - 1
     - After a core reset the sender sends one restart packet. If it arrives
       before the link has realigned, it is lost, and the link then drops
       every store the sender sends on it.
     - high
     - Each link has a restart-seen bit in ``LINK_STATUS``. The sender
       repeats the restart and reads the bit until it is set.
     - ``test=core_reset``, ``make model``
   * - 2
     - A store lost to a CRC error or a lane reset was never sent again, so
       its source's head stayed blocked.
     - high
     - The sender keeps every store until it is released, and resends the
       oldest unreleased store of a source when it reads the source's gap
       bit. A second copy is dropped and counted.
     - ``test=crc``, ``test=lane_reset``, ``test=recovery``, ``make model``
   * - 3
     - A configuration response held by ``config_rsp_ready`` stalled the
       decoder, which blocked the stores behind it on the same link until
       the elastic buffers overflowed.
     - high
     - At most two configuration requests outstanding per link, a two-entry
       request queue in the partition, and a decoder that never waits (a
       request that finds the queue full is dropped and counted).
     - ``test=config``
   * - 4
     - With each port offering only its oldest entry and queue 0 holding A0,
       A3, B0, B3 while queue 1 holds A1, A2, B1, B2, the two heads wait on
       each other at every step, and the block gives one store a cycle for
       sequential sectors.
     - medium
     - Each port offers its oldest transfer that no older transfer of the
       same source holds back.
     - ``test=order``, ``make model``
   * - 5
     - The reset synchronizer asserted its output asynchronously into flops
       with synchronous reset. An assertion just before an edge reached some
       flops in one cycle and others in the next, so an output valid could
       stay high over state already cleared, and a stale store could reach
       the L2.
     - high
     - Two plain flops follow each reset synchronizer, so assertion is
       synchronous too.
     - ``test=core_reset``, four-state reset check
   * - 6
     - One corrupted header made the decoder take a data flit as a header,
       and from then on it took data for headers packet after packet.
     - high
     - Packets start only at even flit positions counted from the marker.
       The marker interval is 256, which is even, and one-flit packets are
       followed by a pad flit that the decoder ignores.
     - ``test=crc``, ``test=markers``

Port lists
----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The plan's partition port table listed ``store_seq[5:0]``. That drops
       the wrap bit that the window check of first-review case 7 needs, so
       an overrun store would again be taken into an empty slot.
     - medium
     - The port is ``store_seq[6:0]``.
     - ``test=window``

Layout
------

The layout brought four changes to the plan's floorplan, clocking and power
grid, and each was worked through the same way: the failing case, counted on
the placed or routed design, then the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With each data macro beside its two stacked meta macros, every wire of
       both banks of an SRAM group crossed the inner data macro. Over an SRAM
       only M6 runs east to west and the partitions block M1 to M6, so about
       2,000 nets a side met about 1,900 tracks. The global route overflowed
       by about 21,500 tracks and the router left 69,228 violations.
     - high
     - Each group reads data, channel, meta, data, channel, meta from the
       die edge inward, so the inner data macro faces the commit area. Each
       bank's data and meta macro still face one channel. The nets over the
       inner data macro fell to 1,245 and 1,315.
     - runs/wcob/congestion.rst, the top's routing check
   * - 2
     - The plan gave the partition's own core_clk tree about 150 ps. The
       routed partition reaches its registers at 244 ps (SS), because its
       pin passes two buffers and the clock mux before the tree and its
       gated branches need a leaf level. A top balanced to 150 ps is about
       90 ps early at its own registers against the partitions' store
       interface.
     - medium
     - The top's tree is balanced to the latency that the partition's
       timing views carry. Each functional clock pin of the partition now
       has one buffer with its clock mux beside it, which took the core
       tree from 220 to 273 ps down to 186 to 234 ps (SS). The mux, the
       clock gates and the leaf level under them stay, so the plan's
       150 ps is not reached. Insertion through the hierarchy stays under
       595 ps.
     - the project's clock report, runs/wcob_link/clock_tree.rst
   * - 3
     - The plan put the partitions flush with the north edge, so each lane
       pin met its partition pin 2.16 um below with no room between. The
       top's whole sign-off run found 1,058 ports with no buffer before the
       logic (the lane data, valid and clock pins, ``core_clk`` and
       ``config_rsp_ready``).
     - medium
     - Four rows above the partitions hold a buffer for each lane port, and
       every other switching port gets one beside its pin. The die grows by
       1.08 um in height only.
     - the top's electrical check, runs/wcob/signoff3.rst
   * - 4
     - The plan's top grid (M5 to M7 at 10.8, M8 and M9 at 21.6) fed each
       SRAM's M4 pins through one or two thin M5 straps. At 5 mW, a meta
       SRAM saw 3.79% of static drop against the top's 2.25%.
     - high
     - Each SRAM has its own M5 (2.16) and M6 (5.4) straps, the core's M5
       straps are at 5.4 and the M8 and M9 mesh at 10.8. The drop fell to
       1.86%.
     - the top's IR drop check, ``make report-grid``, runs/wcob/signoff3.rst

Release 1.2 change
------------------

The change of release 1.2 (``GAP_LIMIT``, ``IDENT`` revision 2) and the plan
of its ECO were given, with the requirements, to a reviewer who had no part
in them. The review found the eight faults below and two lesser points.
The interface page, the RTL patch and the ECO scripts carry the fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The limit is 1,024 and a write of 16 lands at the edge at which a
       timer reaches 1,024. One row of the table of meeting requests set
       the bit at that edge and the next 16 cycles later, another at the
       end of the next cycle. A write of 16 at the edge that ends a gap
       fell under two rows as well.
     - medium
     - The gap status paragraph gives three cases that exclude each other:
       the old limit sets the bit at the write's edge, the gap ends there,
       or else the new limit is compared with the count of the first
       counting cycle after the write. The rows say the same.
     - ``test=gap``
   * - 2
     - Link 0 writes 16 and link 1 then writes 0. The row for two links
       said the later write stays, but 0 is out of range and is ignored.
     - low
     - The later write in range stays.
     - ``test=gap``
   * - 3
     - A testbench that sees only the ports cannot tell the edge at which
       a timer starts, or at which a write lands when the response queue
       is full, so "exactly 16 cycles" could not be checked.
     - medium
     - The interface gives the edge at which a request is carried out, the
       registers a read returns, and that a request waits while the queue
       holds two responses. The testbench times each case from a write
       whose edge it sees.
     - ``test=gap``
   * - 4
     - A read in the first cycle after a core reset cannot reach the block:
       the links find their markers first, up to 256 flits later.
     - low
     - The interface says when the first request after a core reset can be
       served, and the testbench checks the first read that is served.
     - ``test=gap``
   * - 5
     - The plan's compare ``gap_count >= gap_limit`` read on the 10-bit
       timer fires a cycle late, and never at 1,024. A restart "while the
       bit is set" would hold the timer at 0 until the bit is cleared.
     - medium
     - The register holds the limit minus one, the timer is compared with
       it (``gap_timer >= gap_last``), and the timer restarts at the edge
       that sets the bit.
     - ``test=gap``, the ECO's equivalence check
   * - 6
     - The ECO sweeps the old cones' dead gates (114 start cells in the end), while
       a target allows no start cell to be removed but filler and taps.
     - high
     - Not eased. The swept cells are listed in the sign-off
       configuration's exceptions with their reason, and the record gives
       their count beside the target.
     - the frozen check, runs/wcob_eco1/eco.rst
   * - 7
     - The router also moves neighbouring nets and may touch the clock
       trunks, so the count of rerouted nets and the clock figures are not
       fixed by the plan, and the plan had no antenna step.
     - medium
     - The rerouted nets and the clock tree are measured on the ECO's routed
       database, and antenna repair runs after global routing.
     - the frozen and clocks checks, ``nets_rerouted`` and
       ``clock_skew_ns`` goals
   * - 8
     - Eleven flops on one leaf make that leaf later, and the chain link
       that takes them changes shift-mode hold. Eleven flops would also
       turn the chain's polarity at ``scan_out``.
     - medium
     - The leaf is chosen first and the flops are placed beside it. Timing
       is read in both modes at SS and FF and hold is repaired in both. The
       limit minus one needs ten flops, so the chain keeps its polarity,
       and the chain checks trace the chains from the netlist.
     - the slack check, the scan shift check and ``make check-eco``
   * - 9
     - The plan proved equivalence only at sign-off, after routing, while
       random values can miss a difference that few inputs show (the old
       ``IDENT`` bits differ only at address 0).
     - low
     - Every reuse of an old net and every gate put on an old endpoint is
       proved by SAT when the patch is made, and ``make equiv-eco``
       compares the ECO's netlist with the patched RTL before sign-off.
     - ``make equiv-eco``, the equiv check
   * - 10
     - Each limit bit drives about seventeen loads, and the plan had no
       slew or capacitance repair.
     - low
     - The ECO's electrical figures are judged at sign-off like the top's.
     - the electrical check
