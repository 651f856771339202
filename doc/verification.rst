Cuphea-WCOB verification
========================

The top-level testbench ``wcob_tb`` drives ``wcob`` the way the fabric does:
a sender keeps the sender rules of the interface page, four link
transmitters turn its packets into flits and lane words, and a reference
model predicts what must leave the home ports and the credit port. It was
written from "Cuphea-WCOB interface" alone, without the RTL's internals, and
it reads nothing but the block's ports. Every run ends with ``BENCH PASS``
only if no check failed, and otherwise with ``BENCH FAIL`` and the first
error.

A second bench, ``wcob_latency_tb``, places one ``wcob_link`` alone and
measures the lane-to-core latency.

Testbench structure
-------------------

=================== ================================================================================
part                what it does
=================== ================================================================================
sender              per-source credits and the window of 64, sequence numbers from 0 modulo 128,
                    a copy of every store until it is released, resend on a gap status bit, the
                    restart handshake after a core reset, at most two configuration requests
                    outstanding per link
link transmitter    one per link: flit positions, a marker every 256 flits, packets at even
                    positions only, a pad after every one-flit packet, CRC-32 on every packet
lanes               sixteen clocks at 1.6 ns, each with its own phase. A lane can trail the others
                    by whole words, so the words of one flit arrive up to two words apart
reference model     the expected stores of each source in sequence order, the merge of every
                    committed run, the home port of every transfer and the release messages
port monitor        valid and ready rules, stability, reset behaviour, configuration responses
=================== ================================================================================

The transmitter asks the sender for a packet at every even position but 0.
The sender answers, in this order, with a packet that the run injects, with
a restart or a ``LINK_STATUS`` read while the link waits for its restart bit,
with a queued configuration request, with a store to resend, or with a new
store. Anything else is an idle flit. Store data and masks are random, and
the address of a store carries its source in bits [31:28], so the monitor
can tell which source a home transfer belongs to.

Addresses follow one pattern per source (the source number modulo 4):

====== ================================================================
source address pattern
====== ================================================================
0      consecutive sectors from an aligned base, so runs of four commit
       to ports 0, 1, 1, 0 (or 1, 0, 0, 1)
1      a stride of two sectors
2      a stride of 64 sectors, each sector written twice in a row
3      a stride of 1,024 sectors, each sector written three times
====== ================================================================

Sources 1 to 3 step by powers of two, and the repeated sectors of sources 2
and 3 give merges of two and three stores.

How commits are judged
----------------------

The block may commit a source's slots in runs of any length from 1 to 4,
and only the release message tells which. The reference model therefore
waits for each release message, takes that many stores from the source's
expected stream, merges consecutive stores with the same sector address as
the interface page says, and appends the transfers to the source's expected
queue. Home transfers are queued per source in the order they leave, over
both ports, and the two queues are compared entry by entry. A transfer may
leave before or after its release message.

The comparison covers the address, the mask and every data byte whose mask
bit is set. It also checks that the transfer left on port P = XOR of its 32
address bits. Since the two queues are compared in order, a transfer that
overtakes an older transfer of its source on the other port fails the run.
At the end of a run every stream must be empty: no store unreleased, no
released transfer missing, no transfer without a release.

After a core reset the sender forgets its stores when the first count-0
message arrives. Transfers and releases between the assertion of the reset
and that message are not judged, because a commit can be caught half done.
Store data is random in every epoch, so an old store committed after the
reset shows up as a data mismatch.

Checks at the ports
-------------------

===================================== =======================================================================
check                                 rule
===================================== =======================================================================
valid and payload held                ``home<P>``, ``config_rsp``: once valid, it stays high with the same
                                      payload until ready
one transfer per source offered       a source never offers transfers on both home ports at once
valids in reset                       every valid is low once ``core_rst_n`` has been low for six cycles
valids known                          no valid output is unknown after the first reset has acted
count-0 messages                      after a core reset, sources 0 to 15 in order on consecutive cycles,
                                      and no other release message inside the series
release counts                        1 to 4, never more than the source has outstanding
configuration responses               one per request, with its link and tag, in request order per link,
                                      zero data for a write, the expected data where the run knows it
===================================== =======================================================================

Runs
----

Every run starts with the core and all lanes in reset, releases the lanes at
random moments, and releases the core reset. The links align on their first
marker, the count-0 messages arrive and every link completes the restart
handshake before stores flow. The core clock takes its period from
``+period_ns``. Each run also drains at its end: new stores stop, the sender
polls ``GAP_STATUS`` and resends, and the run waits until every store has been
released and every request answered.

============== ====================================================== ================================================ ==================
run            drives                                                 checks                                           covers
============== ====================================================== ================================================ ==================
workload       four links at line rate, all home ports ready, link L  ``FIGURE stores_per_kcycle``: stores released    finding 2,
               carrying sources L, L+4, L+8 and L+12, all 16 sources  over 5,000 cycles after 1,200 of warm-up, per    finding 9,
               starting at sequence 0 in the same flit slot           1,000 cycles (goal 1,150 or more). All counters  second review
                                                                      read 0 at the end, ``LINK_STATUS`` is ``0xFF``   case 4
backpressure   every source on every link, runs of consecutive        per-source order over both ports, stability of   finding 3,
               sectors, each home port held not ready in turns,       held transfers, no alignment or CRC counts       second review
               random ready, alternate cycles, both ports stopped                                                      case 4
gap            source 5 loses sequence 40 and source 0 sequence 70    bit 5 clear about 900 cycles after the gap       second review
               on the link                                            opens, set after 1,150. Writes of 0 and of       case 2
                                                                      other bits keep
                                                                      it, the resend commits in order, a write of 1
                                                                      clears it. Source 0 recovers by polling
crc            damaged first copies of stores on every link (data     ``CRC_ERRORS`` of each link equals the packets   second review
               bit, CRC field bit, header type turned reserved, idle  damaged (a store turned idle is not counted),    case 6
               or restart), reserved types 4 to 15, a damaged         later stores accepted, lost stores recovered by
               configuration packet and a damaged restart             resend, ``SLOT_DROPS`` 0, counters clear on
                                                                      write
markers        once aligned: marker words in store data and in        every store commits, ``ALIGN_LOSS``,             finding 4
               headers, full marker flits and fake store headers as   ``CRC_ERRORS`` and ``STORE_DROPS`` read 0
               pads and idles, marker words in configuration packets
skew           each link with two words of skew at extreme phases:    ``OVERFLOWS`` and ``ALIGN_LOSS`` read 0, every   finding 6
               a late lane 3, a late lane 0, two late middle lanes,   store commits
               one lane two words late
core_reset     core reset in mid-traffic at line rate with requests   valids low in reset, the count-0 series, reads   finding 5,
               outstanding. The sender learns of the reset 60 cycles  of ``IDENT`` and ``LINK_STATUS`` right behind    second review
               late, so old stores still reach the aligned links.     the first marker (aligned, no restart bit), old  case 1
               The lanes of link 3 stay silent until the sender has   stores dropped (``STORE_DROPS`` above 0), no
               begun to restart, so its first restarts and probes     old data committed, the handshake on link 3
               are lost and repeated                                  completes, ``LINK_STATUS`` ``0xFF``
lane_reset     lane 2 of link 0 reset for 2,200 cycles, later lane 0  ``LINK_STATUS`` shows the link unaligned in      finding 8
               of link 3 for 300, at random moments, traffic running  reset and aligned again within one marker
                                                                      interval. ``OVERFLOWS``, ``ALIGN_LOSS``,
                                                                      ``CRC_ERRORS`` and ``STORE_DROPS`` read 0, lost
                                                                      stores are recovered
window         sources 6 and 9 stall on a full window with an empty   ``SLOT_DROPS`` counts the overrun (seq - head    finding 7
               head slot. Injected: an overrun store, duplicates of   mod 128 = 64), the duplicates and the old store.
               valid slots, a store behind the head, one store on     A first copy at distance 63 is taken. The
               two links at once                                      replayed stores commit in order with the
                                                                      sender's data, never the injected data
config         every register read and written through every link,    exact data of every read, round robin after a    second review
               unlisted addresses, ``config_rsp_ready`` held low for  hold (all four links among the first five         case 3
               1,500 and 800 cycles while stores run at line rate,    responses), ``CONFIG_DROPS`` and ``STORE_DROPS``
               reserved packets counted, sixteen requests on one      read 0 after the holds, counters clear on write,
               link with responses held                               dropped requests counted exactly
============== ====================================================== ================================================ ==================

Findings are those of the design review, numbered as there. Findings 1 and
10 to 12 are closed by timing, skew and floorplan checks, not by these runs.
The partition is tested where it stands, as ``dut.u_link0``, and link 0
carries every kind of traffic above, including a lane reset.

The sender in the lane_reset run resends every unreleased store of a source
when its gap bit is seen, and also after 2,000 cycles without a release.
Rule 3 alone cannot recover a source whose unreleased stores were all lost on
one link, because no slot of that source is full and no gap opens.

Lane-to-core latency
--------------------

``wcob_latency_tb`` drives the four lanes of one ``wcob_link`` with idle
traffic and records, for every flit, the ``rx_clk`` edge at which the input
register captures its last lane word. At every core edge that loads
``u_deskew.flit_valid`` it takes the flit position, finds the newest fully
captured flit with that position, and measures the time between the two
edges. The limit is two ``rx_clk`` cycles plus eight core cycles (10.728 ns
at 941 ps).

``scripts/latency_report.sh`` runs the bench for four lane cases (lane 3 two
words late at phases 0, 0.53, 1.06 and 1.59 ns, lane 0 late, lane 2 two words
late, no skew), each at four core clock phases (0, 40, 80 and 120 ps). The
core and lane clocks are 17 to 10 apart in frequency and drift slowly against
each other, so every run passes through all relative phases. The script writes
``build/reports/latency.rpt`` and fails when a run exceeds the limit, measures
fewer than 1,000 flits, fails to run, or prints no measurement. It runs the
simulator through the hook in tools/.

====== =========== ========== ========== ======
case   flits/run   min (ns)   max (ns)   limit
====== =========== ========== ========== ======
all    1,760       4.42       5.36       10.73
====== =========== ========== ========== ======

Lane 3 held eight words late (``+extra_words=8``), beyond the buffer, gives
no alignment and no measurement, and the bench and the script fail.

Seen to fail
------------

Each check was seen to fail on a bad input in a scratch copy of the bench:
a data byte inverted at the monitor (workload and backpressure fail on data),
the home port numbers swapped (workload fails on the port rule), one release
message in 700 ignored (workload and core_reset fail on data and on the end
check), and configuration read data corrupted (config fails). Before the runs
were settled, the crc run caught a bench fault of its own, a damaged bit that
was drawn twice and so left some packets intact.

Not checked
-----------

- A counter reaching 65,535, which needs about 220,000 cycles of errors.
- A gap timer that reaches 1,024 in the cycle of a clear, and a counter event
  in the cycle of a write. The bench cannot place a configuration write on an
  exact core cycle from the lanes.
- Two sources writing one sector. The monitor tells sources apart by address,
  so sources never share one.
- Whether a gap bit that is cleared while its gap stays open is set again.
  The sender clears a bit only after the resent store has moved the head.

Coverage and mutants
--------------------

All runs together take about 12 seconds in Verilator (1 to 1.7 seconds
each), and all pass in the simulator of tools/ as well. The config run starts
with sixteen shift cycles on ``scan_clk`` under reset, so the clock root
multiplexers see both inputs. Line and branch coverage is read from the
sign-off coverage report once the RTL is frozen, and every uncovered line
gets either a run that reaches it or an exclusion with its reason. Expected
holes are the counter saturation branch and the scan outputs.

Mutants are drawn by the sign-off tool from the first landing whose runs
pass. The error injection in crc, window, lane_reset and config exercises
the counters, drop paths and enables that the mutant draw favours. A
surviving mutant is answered with a sharper check in the run that comes
closest to it, never by removing a check.
