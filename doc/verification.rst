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
measures the lane-to-core latency. ``wcob_link_tb`` checks one ``wcob_link``
at its own ports, and ``wcob_slot_reuse_tb`` drives the top's store path from
inside to reach a cycle that no port can choose. ``wcob_handshake_tb`` runs
the restart handshake with a sender that keeps nothing but the stated rules,
and times every configuration response.

Testbench structure
-------------------

=================== ================================================================================
part                what it does
=================== ================================================================================
sender              per-source credits and the window of 64, sequence numbers from 0 modulo 128,
                    a copy of every store until it is released, resend on a gap status bit, the
                    restart handshake after a core reset, at most two configuration requests
                    outstanding per link, and on request stores issued in batches and sent bank
                    by bank. It records when each store was last handed to the lanes
link transmitter    one per link: flit positions, a marker every 256 flits, packets at even
                    positions only, a pad after every one-flit packet, CRC-32 on every packet.
                    On request it pauses all four lanes at random, sends a marker as an idle
                    flit, or pauses some lanes only
lanes               sixteen clocks at 1.6 ns, each with its own phase. A lane can trail the others
                    by whole words, so the words of one flit arrive up to two words apart
reference model     the expected stores of each source in sequence order, the merge of every
                    committed run, the home port of every transfer and the release messages
port monitor        valid and ready rules, stability, reset behaviour, configuration responses
=================== ================================================================================

In the restart handshake the sender sends one restart and then a
``LINK_STATUS`` read on each link. It sends the next restart only once the
read is answered with the bit clear or given up after 150 cycles, and sends
nothing else on the link meanwhile. Before the model cases were added it kept
sending restarts while its read was outstanding, which rule 5 forbids.

The 150 cycles count from the cycle in which the sender chose the packet.
Requests sent in a run's lossy stretch are given up after 1,500 cycles, and
older requests once a younger one on the link is answered. At the second
reset of the core_reset run, and at the reset in release 1.2's gap run, the
sender drops every request sent before the reset as soon as it sees the
count-0 messages. ``make probe-giveup`` (``scripts/giveup_probe.py``) times
each request given up from the last lane word of its pad, counted as sender
rule 4 counts. On commit 70f024b, with the simulator's default seed, every
request given up had waited more than the 32 counted cycles of rule 4. The
fewest were 35, for four ``SCRATCH`` reads at the second reset of core_reset
(65 cycles after the sender chose them). The others were 75 in the recovery
run, 96 for a ``LINK_STATUS`` read, 166 in release 1.2's gap run and 940 in
the lane_reset run. Both releases gave the same figures in the runs they
share. The pads of four reads in core_reset and of one request in recovery
never reached their links whole (lanes muted, or restarted under the
request), so no response time ran for them. The crc and config runs inject
packets past the sender, and the config run also breaks rule 4 on purpose
with its six-request sweep.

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
and 3 give merges of two and three stores. Some runs use one pattern for all
sources instead: consecutive sectors (backpressure, order), each sector
written four times in a row (order), or addresses that put marker words into
headers (markers).

Slot (s, q) lies in bank (q + s) mod 4. In a bank batch every source issues
16 or 24 stores at once and sends them grouped by bank, so that all four
links write bank 0, then bank 1, and so on. The links then queue stores
faster than one bank can take them. No other run fills the link queues.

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

============== ====================================================== ================================================ ==========
run            drives                                                 checks                                           covers
============== ====================================================== ================================================ ==========
workload       four links at line rate, all home ports ready, link L  ``FIGURE stores_per_kcycle``: stores released    finding 2,
               carrying sources L, L+4, L+8 and L+12, all 16 sources  over 5,000 cycles after 1,200 of warm-up, per    finding 9
               starting at sequence 0 in the same flit slot           1,000 cycles (goal 1,150 or more). All counters
                                                                      read 0 at the end, ``LINK_STATUS`` is ``0xFF``
backpressure   every source on every link, runs of consecutive        per-source order over both ports, stability of   finding 3
               sectors, each home port held not ready in turns,       held transfers, no alignment or CRC counts.
               random ready, alternate cycles, both ports stopped.    In the bank batches ``STORE_DROPS`` and
               Then three bank batches of 8 stores per source, link   ``SLOT_DROPS`` read 0 and every store is
               L carrying sources L, L+4, L+8 and L+12, all ports     released within 384 cycles of the moment it
               ready                                                  and all older stores of its source were sent
gap            every source loses sequence 40, source 0 also 70       ``GAP_STATUS`` reads 0 900 cycles after the
                                                                      first gap opens and ``0xFFFF`` 1,150 cycles
                                                                      after the last. Writes of 0 and of bit 3 keep
                                                                      the other bits, the resend of source 5 commits
                                                                      in order and a write of 1 clears bit 5. Bit 3,
                                                                      cleared with its gap still open, is set again
                                                                      1,024 cycles after it first was. The other
                                                                      sources recover by polling
crc            damaged first copies of stores on every link (data     ``CRC_ERRORS`` of each link equals the packets
               bit, CRC field bit, header type turned reserved, idle  damaged (a store turned idle is not counted),
               or restart), reserved types 4 to 15, a damaged         later stores accepted, lost stores recovered by
               configuration packet and a damaged restart             resend, ``SLOT_DROPS`` 0, counters clear on
                                                                      write
markers        once aligned: marker words in store data and in        every store commits, ``ALIGN_LOSS``,             finding 4
               headers, full marker flits and fake store headers as   ``CRC_ERRORS`` and ``STORE_DROPS`` read 0
               pads and idles, marker words in configuration packets
skew           each link with two words of skew at extreme phases:    ``OVERFLOWS`` and ``ALIGN_LOSS`` read 0, every   finding 6
               a late lane 3, a late lane 0, two late middle lanes,   store commits
               one lane two words late
core_reset     core reset in mid-traffic at line rate with requests   valids low in reset, the count-0 series, reads   finding 5
               outstanding, the pin falling 0.3 ns after a core edge  of ``IDENT`` and ``LINK_STATUS`` right behind
               while the home ports and the response port stall. The  the first marker (aligned, no restart bit), old
               sender learns of the reset 60 cycles late, so old      stores dropped (``STORE_DROPS`` above 0), no
               stores still reach the aligned links. The lanes of     old data committed, the handshake on link 3
               link 3 stay silent until the sender has begun to       completes, ``LINK_STATUS`` ``0xFF``. At both
               restart, so its first restarts and probes are lost     resets the held valids stay high through the
               and repeated. A second reset follows, the pin falling  second core edge after the pin falls and are
               40 ps before an edge and rising 20 ps after one.       low after the third, and the first count-0
               Then a core reset with the lanes of link 3 reset too,  message comes right after the fifth edge after
               and one with link 3 silent that is followed by a       the pin rises. Link 3 completes its handshake
               further reset as the read behind a restart leaves for  after its lane reset with two or more restarts.
               link 3                                                 No release comes between the count-0 messages
                                                                      and the sender's restart, and after the last
                                                                      reset old stores are dropped
lane_reset     lane 2 of link 0 reset for 2,200 cycles, later lane 0  ``LINK_STATUS`` shows the link unaligned in      finding 8
               of link 3 for 300, at random moments, traffic running  reset and aligned again within one marker
                                                                      interval. ``OVERFLOWS``, ``ALIGN_LOSS``,
                                                                      ``CRC_ERRORS`` and ``STORE_DROPS`` read 0, lost
                                                                      stores are recovered
window         sources 6 and 9 stall on a full window with an empty   ``SLOT_DROPS`` counts the overrun (seq - head    finding 7
               head slot. Injected: an overrun store, duplicates of   mod 128 = 64), the duplicates and the old store.
               valid slots, a store behind the head, one store on     A first copy at distance 63 is taken. The
               two links at once, and a duplicate of a full slot in   replayed stores commit in order with the
               each of the 16 rows (sequence bits [5:2]) on every     sender's data, never the injected data
               link, 64 in all
config         every register read and written through every link,    exact data of every read, round robin after a
               unlisted addresses, ``config_rsp_ready`` held low for  hold (all four links among the first five
               1,500 and 800 cycles while stores run at line rate,    responses), ``CONFIG_DROPS`` and ``STORE_DROPS``
               six requests outstanding on link 0 with one response   read 0 after the holds, every one of the six
               taken 3 to 12 cycles after the sixth is sent (30       requests answered and ``CONFIG_DROPS`` of link 0
               times), reserved packets counted, sixteen requests on  still 0 after the sweep, counters clear on
               one link with responses held                           write, dropped requests counted exactly
recovery       the four lanes of a link in phase, all four pausing    aligned with four words of skew and every store
               together for 1 to 3 words after 8% of flits. Four      released without a resend, never aligned with
               words of skew with each lane early in turn, then six   six (``LINK_STATUS``). One ``ALIGN_LOSS`` and
               words on two links at a time. With traffic: one        no CRC error or overflow per link after the
               marker per link sent as an idle flit, each lane in     missing marker. ``OVERFLOWS`` grows by 1 to 16
               turn 16 words ahead of the others, then three lanes    for one lane ahead and by 1 to 51 for three.
               17 words ahead of the fourth. After each overrun the   Every lost store recovered by resend,
               lanes are reset and start again in step. Source 13     ``STORE_DROPS`` and ``CONFIG_DROPS`` 0. The last
               then loses its last store and falls quiet, and a copy  store of source 13 is released after the
               of that store is sent after its release                time-out resend with its gap bit clear, and the
                                                                      late copy makes ``SLOT_DROPS`` read exactly 1.
                                                                      ``FIGURE max_store_stay_cycles``
order          link L carrying sources L, L+4, L+8 and L+12, every    at least 1,150 stores released per 1,000 cycles
               source writing consecutive sectors at line rate, all   over 3,000 cycles. The first batch loses
               ports ready. Then a bank batch of 16 stores per        nothing and needs no resend. In the second
               source, each sector written four times, and one of 24  every link drops stores (``STORE_DROPS`` above
                                                                      0), each is resent once by rule 3 and
                                                                      ``SLOT_DROPS`` equals the resends beyond the
                                                                      drops
============== ====================================================== ================================================ ==========

Findings are those of the design review, numbered as there. Findings 1 and
10 to 12 are closed by timing, skew and floorplan checks, not by these runs.
The partition is tested where it stands, as ``dut.u_link0``, and link 0
carries every kind of traffic above, including a lane reset.

In the config run's sweep the sender breaks rule 4 on link 0. The request
path of one link holds six requests: two in the response queue, one in the
request register, one in the link's capture register and two in the
partition's queue. With responses held, five requests fill it up to one queue
entry, and a sixth is sent. The response port then takes a single response 3
to 12 cycles after the sixth left the sender, and the waiting entry leaves the
queue about four cycles later. Run three times over that delay, each time
from a random start, the sweep brings the sixth request to the queue in the
very cycle the entry leaves, two to four times in eight seeds of the simulator
in tools/. The queue has room then, so all six must be answered. The sweep
adds about 3,100 cycles to the config run (9,260 in all).

The cases of the second review each have a directed check:

==== ====================================================== =============================================================
case subject                                                directed check
==== ====================================================== =============================================================
1    restart lost before realignment                        core_reset: the restarts and probes on link 3 are lost while
                                                            its lanes are silent, and the handshake still completes
2    lost store recovered by resend                         gap: each source's missing store, resent, commits in order.
                                                            order: every store dropped at a full link queue is resent
                                                            exactly once
3    stalled configuration response with stores at line     config: the response port held for 1,500 and 800 cycles, no
     rate                                                   request or store dropped
4    order rule throughput for sequential sectors           order: 1,150 stores per 1,000 cycles with every source on
                                                            consecutive sectors, which alternate between the ports
5    reset assertion synchronous                            core_reset: held valids fall at the third core edge after
                                                            the pin falls, for a pin 0.3 ns after an edge and 40 ps
                                                            before one
6    corrupted header type not desynchronizing the decoder  crc: headers turned reserved, idle or restart, and the
                                                            following stores accepted
==== ====================================================== =============================================================

The sender in the lane_reset and recovery runs resends every unreleased store
of a source when its gap bit is seen, and also after 2,000 cycles without a
release. Rule 3 alone cannot recover a source whose unreleased stores were all
lost on one link, because no slot of that source is full and no gap opens.
The order run keeps to rule 3 alone, so that every resend answers exactly one
lost store, and sends new stores after the overrun so that every lost store
leaves a gap.

The skew limits in the recovery run follow from the marker wait. With the
lanes in phase, a marker four words (6.4 ns) ahead waits about seven core
cycles and a marker six words (9.6 ns) ahead about ten, so the first pattern
must align and the second never can. An overflow is made by letting one lane
run 16 words ahead while the others pause, more than its buffer and head
register hold. The bench cannot tell how full the buffer was when the pause
began, so it bounds the count rather than predicting it. It was 8 to 12 per
lane at 941 ps.

Cases from the protocol models
------------------------------

The specification lists six bench cases taken from counterexamples of the
protocol models ("Bench tests from the models"). All six have a check in the
run named there. The second half of the sixth, a slot written again in the
cycle after its release, cannot be provoked from the ports and has a check of
its own (see "Slot reuse check").

In the core_reset run the sender acts on the count-0 messages 60 cycles
late, as a slow fabric would. Any release message between the last count-0
message and the sender's restart must therefore belong to a store sent
before the reset, and the run fails on the first one. Stores committed after
the restart are judged by the reference model as usual, and an old store
among them shows up as a data mismatch or as a release of more stores than
the source has outstanding.

For the reset during the handshake, the run reads ``LINK_STATUS`` through
link 0 until link 3 shows aligned, then waits for the next restart on link 3
and asserts the reset as the read behind it leaves the sender. The restart
left two flits earlier, less than the lane-to-core latency, so both are
still on the link. If a
restart already in flight completes the handshake first, the run tries again,
at most three times. In the runs so far it caught the fourth restart on
link 3.

The longest stay of a store is measured from the cycle its last copy was
handed to the lanes to the release message that covers it. It includes the
time a store spends behind a lost older store of its source, so it varies
with the losses of the recovery run (192 cycles with the default seed, 932
with the seed of the sign-off). The bench also prints the longest wait
counted from the cycle the store and every older store of its source had
been sent, which leaves the gaps out. It was 67 and 68 cycles in the
recovery run.

The sixth case is inside the block. From the ports the bench can see stores
dropped at a full link queue (``STORE_DROPS``), duplicates (``SLOT_DROPS``),
the release messages and the home transfers. It cannot see a write refused
by a commit read, a bank reservation, or the cycle in which a slot is written.
So the backpressure run makes the traffic that leads to refusals and checks
the outcome. Three batches of 8 stores per source are sent bank by bank, so
all four links write one bank while the commits of the previous batch read
from it. No store may be dropped, and every store must be released within
384 cycles of the moment it and all older stores of its source were sent.
The 384 cycles are the time to write the 384 stores of the three batches at
one store a cycle. The longest wait was 249 to 274 cycles. With six
batches in a row it was 416 cycles and the link queues overran, which the
interface allows, so the run keeps to three.

A slot written in the cycle after its release needs store q + 64 of a source
waiting at its bank as store q commits. The sender sends store q + 64 only
after it has seen the release of q, which is many cycles later, so no run of
the bench provokes it. The slot reuse check drives that cycle directly.

Slot reuse check
----------------

``wcob_slot_reuse_tb`` places ``wcob`` with its lanes held in reset and drives
the store ports of the four partitions itself, by forcing the nets between the
partitions and the receive stages. It reaches inside the block, so it is a
project check and not a sign-off bench. In each of 16 trials a fresh source s
sends store 0 on link 0 and store 64 on link 1 d cycles later, with d from -2
to 13, then stores 1 to 63 on all four links. Store 64 belongs in the slot of
store 0. The bench reads the head check, the bank arbiter and the SRAM pins,
and checks that

- no bank is written in a cycle in which it is read,
- store 64 is dropped and counted once if it wins its bank before the head has
  passed store 0, and is written in the cycle it wins its bank otherwise, but
  never in the read cycle right after the release,
- every store leaves in sequence order with its own address, mask and data,
  store 64 after store 63, and the release messages of the source add up to 64
  or 65.

Store 64 is dropped for d = -2 to 1 and written for d = 2 to 13. With d = 2
it reaches its bank in the cycle after slot (s, 0) is released, is refused
because the commit read owns the bank, and is written one cycle later, as the
specification's "Head check and commit" gives. The bench fails if no trial
reaches that cycle. ``scripts/slot_reuse_check.sh`` runs it through the
simulator hook in tools/ (about 2 seconds), and ``make check-slot-reuse``, which
CI runs, also runs it on a copy of the RTL whose bank arbiter lets writes
ignore the commit read (``tests/cases/slot_reuse_write_in_read.patch``). That
copy writes banks in their read cycles from the first trial on and fails.

Handshake check
---------------

``wcob_handshake_tb`` places ``wcob`` with sixteen lanes at 1.6 ns, each with
its own phase, and powers up as the integration notes say: lane resets
released with the lanes sending words, then ``core_rst_n``. Its sender keeps
sender rules 4 and 5 as the interface states them and nothing more. It gives
a request up once 32 counted cycles have passed since the last lane word of
the pad after it, counting every cycle but those in which
``config_rsp_valid`` is high and ``config_rsp_ready`` is low. It knows both
exactly because it drives the lanes and the fabric itself, so it adds no
delay of its own. Tags count up per link, and a response with a tag that
matches no outstanding request is counted as late and ignored. A monitor
beside the sender times every response, whether or not the sender gave its
request up.

============== =================================================================================
run            what it checks
============== =================================================================================
power_up       the first restart and read on each link go out at the first count-0 message and
               are lost to the marker search, with the marker 1 to 3 flits before the pin
               rises, 8 to 200 flits before, and at random. Every link must show its restart
               bit within 870 cycles (two marker periods) of the first count-0 message, and
               then 96 stores on four links must be released and leave on the home ports.
               ``config_rsp_ready`` is always high
read_crc       the first ``LINK_STATUS`` read that reaches an aligned link has a bad CRC, on
               link 0 after the search, on link 1 with its restart taken, and on link 2 with
               the restart lost and a marker between restart and read. ``CRC_ERRORS`` must
               read 1, 1, 1 and 0, and the stores must flow as in power_up
power_up_valid power_up with a fabric that raises ``config_rsp_ready`` only in cycles in which
               ``config_rsp_valid`` is high, so no cycle holds ready high while the handshake's
               requests are lost
read_crc_valid read_crc with that fabric
bound          two requests outstanding on every link, in the second half of each part all
               eight in the same flit positions, with ``config_rsp_ready`` always high, high at
               random in half the cycles, high in one cycle of ten, high only in cycles with
               ``config_rsp_valid`` high, and high only in such cycles at random in half of
               them, and lanes pausing before 15% of the flits, also between a request and its
               pad. Every response must meet the 32-cycle bound
============== =================================================================================

``scripts/handshake_check.sh`` runs the five, then the bound run again with
a bound one cycle below the worst response it measured, which must fail.
``make check-handshake``, which CI runs, runs it on release 1.1's RTL and on
the patched RTL of release 1.2, and twice more on copies of the bench.
``tests/cases/handshake_no_timeout.patch`` turns the sender's time-out off,
and power_up and read_crc must then fail with a link that never showed its
restart bit. ``tests/cases/handshake_ready_count.patch`` leaves every cycle
with ``config_rsp_ready`` low out of the count, whether or not a response
is offered; power_up must still pass, and power_up_valid and read_crc_valid
must fail with a link that never showed its restart bit. In both copies all
four links hang with their first read outstanding. The whole target takes
about a minute.

On commit cb24bb4 both RTLs gave the same figures. The restart bit showed
141 to 470 cycles after the first count-0 message in power_up and
power_up_valid, and within 510 cycles in read_crc and read_crc_valid. The
bound run timed 4,354 responses. The worst took 16 counted cycles with
ready always high (16 cycles in all), and 15 with each of the other four
fabrics (at most 215 cycles in all, with ready high in one cycle of ten).
No late response came in any passing run. With a bound of 15 the monitor
failed on a response of 16 cycles, as it must.

Partition bench
---------------

``wcob_link_tb`` places one ``wcob_link`` alone, with its ready inputs in the
bench's hands. It is an extra bench of the partition's sign-off configuration
with one run (``+test=reset``, about 600 cycles). It checks at the partition's
ports that ``store_valid`` and ``config_valid`` are low from the first core edge
that samples ``core_rst_n`` low, that a held transfer keeps its payload, that
eight stores and three requests behind held ready inputs lose exactly two
stores and one request at the full queues, and that stores and requests come
out unchanged after a reset. The reset comes while both queues offer their
heads, which catches link mutant 92. The sign-off counts an extra bench for
coverage and mutants, but not at a release.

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

The later checks were seen to fail in the same way. A scratch copy of the RTL
whose reset synchronizer had lost one plain flop, or whose synchronizer output
was gated by the pin, failed core_reset at the edge checks. The mutant netlist
of the first sign-off run, rebuilt with the new bench, fails the run named in
the table under "Coverage and mutants" for every mutant listed there.
Building the order run also found a bench fault. The sender stopped sending a
batch once new stores were switched off, and the stores it never sent looked
lost until it finished every batch it had begun.

The checks for the model cases were seen to fail in a scratch copy of the
bench as well. Without the time-out resend the quiet source of the recovery
run is not recovered, a second late copy makes ``SLOT_DROPS`` read 2, and six
bank batches in the backpressure run exceed the 384-cycle bound (416) and
drop stores. A sender that repeats restarts while its read is outstanding,
as the bench's own did before, still passes core_reset, so at this timing the
block does not rely on the sender's rule.

The checks added for the mutant survivors were seen to fail too. The config
run, built with the mutant netlist of the sign-off run and top mutant 9
switched on, fails on a request of the sweep that gets no response. A scratch
copy of the RTL whose queues offer ``valid[0]`` without the reset mask fails
the partition bench at both valid outputs. The slot reuse check and the decoder
proof fail on their patches in tests/cases, in every CI run.

Not checked
-----------

- A counter reaching 65,535. The link counters need about 220,000 cycles of
  errors, and ``SLOT_DROPS`` about 55,000 cycles of duplicate stores on all
  four links.
- A gap timer that reaches 1,024 in the cycle of a clear, and a counter event
  in the cycle of a write. The bench cannot place a configuration write on an
  exact core cycle from the lanes.
- A configuration request that reaches a full link queue (two entries) in the
  cycle an entry leaves it. Whether it is taken or dropped depends on the exact
  core cycle, and either way the count of answered and dropped requests adds
  up. The config run covers a request that reaches a queue of one entry in the
  cycle that entry leaves.
- The response time with lane words at the latency limit. The benches'
  lanes run at a fixed 1.6 ns, so the lane stages take about 6 core cycles
  of the 12 that the response time allows them.
- Two sources writing one sector. The monitor tells sources apart by address,
  so sources never share one.
- The exact number of lane words lost to an overflow. The bench does not know
  how full a buffer was when the other lanes paused, so it bounds the count.
- The number of times a write is refused before its bank is reserved. It
  reaches no port, and the slot reuse check makes one refusal only.
- The bench's check that all four links are among the first five responses
  after a hold rests on the links' requests reaching the register block in
  turn, which the design does not promise. Probe copies of the bench with other
  random streams failed it (first five from links 3, 0, 2, 3, 0) with every
  other check passing. The signed-off seed passes.
- The recovery run with other random streams. Run alone in the simulator of
  tools/ with seeds 1 to 29 on release 1.1's RTL and bench, unchanged at
  commit 70f024b, it failed with 8 of them. With seeds 7, 10, 11, 13, 18,
  21 and 23, ``SLOT_DROPS`` read 53 to 121 instead of 1 after the late copy
  of the quiet source's committed store. With seeds 13, 16 and 21, that
  source's lost last store was released without a time-out resend. The
  default seed passes. Whether the bench's expectations or the design cause
  these failures is not known: neither was looked into.

Coverage and mutants
--------------------

All twelve runs together take about 14 seconds in Verilator on a loaded
machine (0.5 to 2.1 seconds each, 6.9 seconds of simulation by the
sign-off's count). Before the model cases were added they also passed in the
simulator of tools/, from other seeds, and from random and all-ones register
starts, as the gate-level runs use. Since then only Verilator was run, with
four more seeds for core_reset and backpressure. The
config run starts with sixteen shift cycles on ``scan_clk`` under reset, so
the clock root multiplexers see both inputs.

The figures below come from the sign-off coverage and mutant checks, first
with the ten original runs and then with all twelve and the added checks.
The last three rows were run on commit 1d0238b, before and after the checks
for the survivors were added (the sweep in the config run and the partition
bench), with ``signoff run ... --only lock,design,bench,coverage,mutants``
into ``build/signoff/tests_link`` and ``build/signoff/tests_top``.

=========== ================= ================ ================ ============ ============
level       runs              lines            branches         mutants      control
=========== ================= ================ ================ ============ ============
wcob_link   ten               100 % (135)      96.6 % (56/58)   25 of 30     14 of 20
wcob_link   twelve            100 % (135)      100 % (58/58)    29 of 30     18 of 20
wcob        ten               99.3 % (446/449) 97.7 % (172/176) 24 of 30     15 of 20
wcob        twelve            99.6 % (447/449) 99.4 % (175/176) 29 of 30     19 of 20
wcob_link   twelve, partition 100 % (135)      100 % (58/58)    29 of 30     19 of 20
            bench
wcob        twelve, before    99.6 % (447/449) 99.4 % (175/176) 29 of 30     18 of 20
wcob        twelve, sweep     99.6 % (447/449) 99.4 % (175/176) 30 of 30     18 of 20
=========== ================= ================ ================ ============ ============

The bars are 90 % for lines and branches, 26 of 30 and 14 of 20. The mutant
check takes about 3 to 4 minutes for the partition and 7 minutes for the top.
The partition's run before the partition bench gave the twelve-run row again
(29 of 30 and 18 of 20). The sign-off counts the partition bench for coverage
and mutants but not at a release, where the partition's control figure is
18 of 20 (90 %). At the top, mutant 104 (a bank's write enable stuck at 1 in
its chip enable) was set aside by the sign-off's rule for RAM pins while idle
and redrawn, and the control figure was 18 of 20 both before and after.

The one hole left in coverage is the branch that stops ``SLOT_DROPS`` at
65,535 (``wcob_config_regs``, lines 128 and 129), which no run of this length
can reach.

The mutants that the ten runs let through, and the check that now catches
each of them, are these (numbers as in the sign-off's list for each level):

========== ======================================================= =====================================
mutant     change                                                  caught by
========== ======================================================= =====================================
link 7     overflow toggle of lane 0 never seen in the core        recovery, ``OVERFLOWS`` per lane
link 15    overflow backlog held in reset                          recovery, ``OVERFLOWS`` per lane
link 20    marker wait counter expiring after one cycle            recovery, four words of skew
link 26    alignment kept after a missing marker                   recovery, one ``ALIGN_LOSS``
link 96    spurious store queue loads                              order, data of the first batch
link 99    store queue entry 1 reloaded without a pop              order, first batch lossless
link 101   store queue entry 4 reloaded without a pop              order, first batch lossless
link 104   alignment loss never reported                           recovery, one ``ALIGN_LOSS``
top 0      lane 3 of link 0 reporting overflows while its toggle   recovery, ``OVERFLOWS`` bound
           is high
top 5      position 0 never checked for markers on link 3          recovery, one ``ALIGN_LOSS``
top 16     write pointer bit of a lane stuck in its synchronizer   recovery, a lane idle for four words
top 20     slot test blind to row 0 of link 0                      window, duplicates in every row
top 26     marker wait counter expiring after four cycles          recovery, four words of skew
top 91     ``ALIGN_LOSS`` of link 1 counting from 4,096            recovery, one ``ALIGN_LOSS``
top 99     gap timer of source 11 never counting                   gap, every source
top 105    missing marker never seen on link 1                     recovery, one ``ALIGN_LOSS``
top 110    lane 3 of link 0 never counting an overflow             recovery, ``OVERFLOWS`` per lane
========== ======================================================= =====================================

Before these checks three survived at each level: link 18, 92 and 105, and
top 9, 94 and 106.

- top 9 drops every configuration request that reaches link 0's queue in a
  cycle an entry leaves it. The config run's sweep now brings the sixth
  outstanding request to the queue in that cycle, and the run fails.
- link 92 keeps the partition's ``config_valid`` high for one more cycle into
  a core reset, when the block's receive stage already holds ``config_ready``
  low. The partition bench catches it at the partition's ports.
- top 106 reloads the header CRC result of link 2 in every cycle instead of
  after each header. It is equivalent, and the decoder proof below shows it.
  The sign-off's own proof of it does not finish, so its report still lists
  it as a survivor.
- top 94 loads the head register of lane 0 of link 0 during a flush. The
  flush also holds that lane's ``head_valid`` low, the head register is
  loaded again before ``head_valid`` rises, and the deskew reads the head
  only through ``head_valid``. No port of the partition or the block can show
  it.
- link 18 loads an idle header with its pad into a free store queue entry,
  which is never committed and never counted. Only the partition's store
  payload changes, while ``store_valid`` is low, and the receive stage takes
  a payload only with ``store_valid``. No port of the block can show it.
- link 105 reloads configuration queue entry 0 from an empty entry 1, which
  changes the request fields only while ``config_valid`` is low. As with 18,
  the interface gives those fields no meaning then, and no port of the block
  can show it.

Decoder proof
~~~~~~~~~~~~~

``scripts/decode_proof.sh`` proves the packet decoder as written equal, at
every output, to the decoder of mutant 106 (``tb/formal/header_fresh_stuck.patch``).
Both decoders sit behind one copy of the partition's deskew and CRC unit, in
``tb/formal/wcob_decode_miter.sv``. Every register starts at zero, as in the
sign-off's own mutant proofs, and every deskew input and both resets are free
in every cycle, with the core reset flushing the deskew as in the partition.
The proof runs on one clock, so the two gated registers (the flit register
and the header register) are written with the enables of their clock gates,
``scan_en`` being 0. It is a k-induction of depth 8 with SymbiYosys and
Yices, closed by lemmas on the deskew position, the header register and the
CRC state, and takes about 6 seconds. The same proof with a decoder that never
loads the result (``tests/cases/header_fresh_never.patch``) fails at step 5.
``make check-decode-proof`` runs both in CI.

A surviving mutant is answered with a sharper check in the run that comes
closest to it, never by removing a check.

Release 1.2
-----------

Release 1.2 adds ``GAP_LIMIT`` and the ``IDENT`` value ``32'h5743_0002``.
The bench changes for it are kept in ``eco/wcob_eco1/tb.patch``, which make
applies with the RTL patch (see the ECO page), so ``tb/`` stays as it was
locked. The sign-off allows twelve runs and release 1.1 already has twelve,
so the new checks go into the two runs whose subject they share:

====== ======================================================================================
run    added in release 1.2
====== ======================================================================================
config ``IDENT`` reads ``32'h5743_0002``, as it must in the core_reset run's reads too.
       ``GAP_LIMIT`` reads 1,024 over every link after reset, takes 1, 2, 16, 517, 1,023
       and 1,024, and keeps its value after writes of 0, 1,025, ``32'h7FF``, ``32'h800``,
       ``32'h810``, ``32'h1_0010``, ``32'h8000_0001`` and all ones, each of which gets a
       write response. Address 0x06 takes the place of 0x05 among the unlisted addresses
gap    after its own checks, which see the limit as reset, the gap timers with the limit at
       16 and while it is written, then a core reset with the limit at 200
====== ======================================================================================

The gap run's own part is unchanged and still expects 1,024 cycles. The new
part adds about 5,800 cycles to it (11,500 in all, 1.9 seconds in Verilator),
and the limit writes add about 700 to the config run (9,980 in all). All
twelve runs took 13 seconds by the sign-off's count.

Gap timers from the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

No port shows a timer, but a read of ``GAP_STATUS`` can be placed on an exact
core edge. A request is carried out at the edge at which its response enters
the response queue, and in this part the response port is always ready, so
that is the edge before the cycle in which the response first shows. A read
gives the registers as they stood just before that edge, and a write changes
them at it. Every read, clear and limit write thus gets its own edge, one per
cycle at most.

Every source loses one store, so all sixteen gaps stay open, and the limit is
16. Each link keeps one request waiting behind its two outstanding ones, and
every third request of link 0 clears all sixteen bits. A request is then
carried out about every other cycle (729 reads and 66 clears in 1,760
cycles).

The gap model in the reference model replays each timer by the interface's
rules. The count of a cycle is the number of cycles since the last restart,
a cycle whose count has reached the limit sets the bit at its end and
restarts the timer, a write changes the limit from the next cycle on, and a
clear loses to a set at the same edge. The one thing the model cannot know is
the edge at which a gap opened. It starts with every edge from the cycle after
the store behind the lost one was sent to 200 cycles later, and keeps those
whose replay agrees with every read. A source with none left fails the run,
and the message names the read that disagrees with the closest candidate.

A set counts as exact when the reads would have caught it one cycle early or
one cycle late, that is when a replay with a set added in the cycle before,
or with this set dropped, disagrees with some read. The writes below meet the
sixteen timers at many counts at once. The run fails unless each case has at
least one exact instance and every source's phase is fixed.

A limit written below a timer's count restarts that timer at the next edge,
so each such write gathers timers onto one phase, and later writes meet fewer
different counts. If a round of writes leaves a case out, the lost stores are
sent again, the gaps close, and a new round with fresh gaps writes 14, 16, 12
and 16, up to three more rounds. The sign-off seed needed one round. Of 24
other seeds with random register starts, three needed a second round and one
of them a third.

In the first round the limit is written to 14, 16, 0, 12, 1,025, 24,
``32'h810``, 8 and 16, then to 20 and 13 from two links at once, to
``32'h1_0010`` and to 16, with about 110 cycles of polling after each. Every
write is followed by a read of ``GAP_LIMIT`` over the next link, which must
give the limit as it stood before its own edge, so it sees the old value or
the new one depending on which was carried out first. With the sign-off seed
the run found these cases:

=============================================== ================================================ =========
case                                            outcome                                          exact
=============================================== ================================================ =========
limit written as a timer reaches the old one    set at the write, next set a new limit later     6
limit written below the count                   set at the end of the first cycle after the      20
                                                write
limit written at the count                      the same                                         4
limit written one above the count               the same                                         3
limit written further above the count           set when the count since the last restart        95
                                                reaches the new limit
gap left open after a set                       set again a limit after the last set, with the   1,550
                                                bit cleared in between                           of 1,630
clear carried out as the bit is set             the bit stays set                                103
=============================================== ================================================ =========

An example of the first case is a limit of 12 written at edge 6,708 over 16,
when source 5 reached 16. Its bit was set at 6,708 and again at 6,720. The
refused writes (0, 1,025, ``32'h810`` and ``32'h1_0010``) leave every timer
as it was, or the replay would not fit. The last row is the meeting of a
clear and a set that the runs of release 1.1 could not place (see "Not
checked"), here with the limit at 16.

Core reset with the limit written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lost stores are then sent again, the gaps close and the limit is written
to 200. With stores flowing, the home ports and the response port stall and
the pin falls 0.3 ns after a core edge. The checks of the core_reset run
apply: held valids stay high through the second core edge and are low after
the third, every valid is low once the pin has been low for six cycles, and
the first count-0 message comes right after the fifth edge after the pin
rises.

A link aligns only on a marker that reaches it after it has left reset, so
the earliest read after a reset is the first request behind that marker. The
pin rises four flits ahead of link 0's next marker and a read of
``GAP_LIMIT`` is the first request on every link. These reads were carried
out 20 to 23 cycles after the block left reset and read 1,024. With the pin
three flits later the links missed the marker. All four links read 1,024
again after the restart handshake. Every source then loses store 20 of the new
epoch. ``GAP_STATUS`` reads 0 1,000 cycles after the first store behind a
lost one was sent, which a limit still at 200 would have failed, and
``0xFFFF`` 1,150 cycles after the last.

Seen to fail
~~~~~~~~~~~~

Scratch copies of the bench whose gap model let a new limit govern the cycle
of its write, let it take effect one cycle late, restarted the timer on a
clear, or set the bit only once the count passed the limit all failed the gap
run. The first two failed at reads just after a limit write (edges 6,374 and
6,497), the last two within 60 cycles of the first sets (edges 5,965 and
5,993).

Not checked in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The first set after a gap opens. The gap opens when the store behind the
  lost one is written, which no port shows, so only the sets after the first
  are timed exactly.
- A limit written at the edge that ends a gap. The edge at which a resent
  store closes a gap does not show at any port either.
- A read carried out in the first cycle after the block leaves reset. The
  earliest is behind the first marker, 20 cycles later.

Coverage and mutants in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's coverage and mutant checks were run on the patched RTL with
the patched bench (``--only lock,design,bench,coverage,mutants``), with the
default draw of mutants and with ``--seed 2``:

======== ================= ================= ============ ============ ==================================
draw     lines             branches          mutants      control      survivors
======== ================= ================= ============ ============ ==================================
default  99.6 % (452/454)  99.4 % (179/180)  30 of 30     18 of 20     control 95 and 108
seed 2   99.6 % (452/454)  99.4 % (179/180)  27 of 30     16 of 20     5, 17 and 28, control 90, 95, 97
                                                                       and 108
======== ================= ================= ============ ============ ==================================

The one hole in coverage is still the branch that stops ``SLOT_DROPS`` at
65,535. Each draw put several mutants into the register block and the
tracker, among them the range check of ``GAP_LIMIT`` (default 97, caught by
config) and the restart of a gap timer (default 92, 106 and 110, caught by
order and gap), and every one of those was caught. No survivor lies in the
logic that release 1.2 changed. In the default draw, 95 loads a lane's head
register during a flush and 108 keeps a decoder's header CRC result fresh,
the same two that survived at the top in release 1.1 (top 94 and 106 above).
The second draw's survivors are in the link counters (5 and 90, which act
only on counts above 255), a lane's reset synchronizer (17), a lane's write
pointer as the core sees it (28), a lane's write enable that ignores a full
buffer (95 and 108) and a link's ``config_ready`` (97). They are release 1.1
logic and were left as they are. The patched bench has not been run on
netlists yet.
