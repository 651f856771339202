Cuphea-WCOB interface
=====================

This page gives everything that can be seen at the ports of ``wcob`` (the
block) and ``wcob_link`` (the link partition): the ports, the link's flit and
packet formats, the rules a sender must follow, the register map, and the
outcome wherever two requests meet on one address or resource. Times are in
core cycles of ``core_clk`` (941 ps) unless said otherwise.

Block ports
-----------

All core-side ports are synchronous to the rising edge of ``core_clk``.
Lane ports are synchronous to their own ``l<L>_rx_clk<N>``. ``L`` is the
link (0 to 3) and ``N`` the lane (0 to 3).

========================== ===== ========================= ====================================================
port                       dir   clock                     meaning
========================== ===== ========================= ====================================================
``l<L>_rx_clk<N>``         in    own                       lane clock recovered by the PHY, 625 MHz
``l<L>_rx_rst<N>_n``       in    asynchronous              lane reset, active low
``l<L>_rx_data<N>[63:0]``  in    ``l<L>_rx_clk<N>``        lane word
``l<L>_rx_valid<N>``       in    ``l<L>_rx_clk<N>``        a lane word is present
``core_clk``               in                              core clock, 1.0625 GHz
``core_rst_n``             in    asynchronous              core reset, active low
``home<P>_valid``          out   ``core_clk``              home port P (0, 1) holds a store
``home<P>_ready``          in    ``core_clk``              the home slice takes it
``home<P>_addr[31:0]``     out   ``core_clk``              sector address
``home<P>_mask[31:0]``     out   ``core_clk``              byte mask, bit k for data byte k
``home<P>_data[255:0]``    out   ``core_clk``              sector data, byte k in bits [8k+7:8k]
``credit_valid``           out   ``core_clk``              a release message
``credit_source[3:0]``     out   ``core_clk``              source whose slots are released
``credit_count[2:0]``      out   ``core_clk``              slots released, 1 to 4, or 0 after a core reset
``config_rsp_valid``       out   ``core_clk``              a configuration response
``config_rsp_ready``       in    ``core_clk``              the fabric takes it
``config_rsp_link[1:0]``   out   ``core_clk``              link that carried the request
``config_rsp_tag[7:0]``    out   ``core_clk``              tag of the request
``config_rsp_data[31:0]``  out   ``core_clk``              read data, zero for a write
``scan_clk``               in                              shift clock, 100 MHz, ``shift`` mode only
``scan_en``                in                              shift enable
``test_mode``              in                              selects ``scan_clk`` at every clock root
``scan_in[39:0]``          in    ``scan_clk``              chains 0 to 7 are the top's, 8L+8 to 8L+15 link L's
``scan_out[39:0]``         out   ``scan_clk``              chain outputs, in the same order
========================== ===== ========================= ====================================================

``home<P>``, ``credit`` and ``config_rsp`` use valid and ready in the
usual way: a transfer happens in a cycle in which valid and ready are both
high, and once valid is high it stays high, with its payload unchanged, until
the transfer. ``credit`` has no ready. Every release message is taken in the
cycle it is sent.

Link partition ports
--------------------

``wcob_link`` has the lane ports of one link (``rx_clk<N>``, ``rx_rst<N>_n``,
``rx_data<N>[63:0]``, ``rx_valid<N>``, N = 0 to 3), ``core_clk``, the scan
ports with eight chains (``scan_in[7:0]``, ``scan_out[7:0]``) and the ports
below. Its ``core_rst_n`` is synchronous: the block drives it from a register
on ``core_clk``.

========================== ===== ==========================================================
port                       dir   meaning
========================== ===== ==========================================================
``store_valid``            out   a decoded store is offered
``store_ready``            in    the block takes it
``store_source[3:0]``      out   source
``store_seq[6:0]``         out   sequence number with its wrap bit
``store_addr[31:0]``       out   sector address
``store_mask[31:0]``       out   byte mask
``store_data[255:0]``      out   sector data
``config_valid``           out   a configuration request is offered
``config_ready``           in    the register block takes it
``config_write``           out   1 for a write, 0 for a read
``config_addr[7:0]``       out   register address
``config_wdata[31:0]``     out   write data
``config_tag[7:0]``        out   tag, returned with the response
``status_aligned``         out   level: the link is aligned
``status_restarted``       out   level: a restart packet has arrived since the core reset
``status_align_loss``      out   pulse: alignment was lost at a marker position
``status_crc_error``       out   pulse: a packet was dropped for its CRC or its type
``status_overflow``        out   pulse: a lane word was lost to a full elastic buffer
``status_store_drop``      out   pulse: a store was dropped before restart or at a full queue
``status_config_drop``     out   pulse: a configuration request was dropped at a full queue
========================== ===== ==========================================================

A pulse is high for exactly one cycle per event. The decoder finishes at most
one packet a cycle, so two packet events of one kind never meet. Words lost on
several lanes in one cycle are reported one a cycle from a backlog that holds
up to seven, so a long overflow on several lanes reports fewer events than
words lost.
The store interface of the plan listed ``store_seq[5:0]``. It carries seven
bits, because the window check in the block needs the wrap bit.

Lanes and flits
---------------

A lane delivers one 64-bit word on each rising edge of its clock at which
``rx_valid`` is high. A flit is four words, one from each lane of a link, and
lane N carries flit bits [64N+63:64N]. The four lanes of a link have one
frequency and arbitrary phase. Their words of one flit may arrive up to two
words (3.2 ns) apart, which is the skew limit.

Every flit has a position, counted from the last alignment marker, which is at
position 0. Markers recur every 256 flits, so positions run from 0 to 255.

============ ==========================================================
position     content
============ ==========================================================
0            alignment marker
odd          second flit of a store, or a pad, which the receiver ignores
even, not 0  first flit of a packet, or an idle flit
============ ==========================================================

Only even positions start a packet, so a flit at an odd position is never read
as a header. A store takes an even position and the odd one after it. Every
other packet is one flit, and the transmitter sends an idle flit as the pad
after it. Position 1, after the marker, is a pad too. The transmitter sends
idle flits and pads as all zeros, so that they can never look like markers
while the link searches.

The marker of lane N is the word below. All four lanes must hold their own
marker word at position 0.

====== =========================
lane   marker word
====== =========================
0      ``64'hD1A5_E3C7_9B2F_4860``
1      ``64'hD1A5_E3C7_9B2F_4861``
2      ``64'hD1A5_E3C7_9B2F_4862``
3      ``64'hD1A5_E3C7_9B2F_4863``
====== =========================

Packet formats
--------------

The first flit of a packet starts with a 4-bit type in bits [3:0].

====== ============= ======================================
type   packet        flits
====== ============= ======================================
0      idle          1, carries no CRC; all other bits are ignored
1      store         2, header then data
2      configuration 1
3      restart       1
4-15   reserved      1; dropped and counted as a CRC error
====== ============= ======================================

Store header (the data flit carries ``data[255:0]`` as it is):

=========== ===========================================
bits        field
=========== ===========================================
[3:0]       type, 1
[7:4]       source
[14:8]      sequence number, [14] is the wrap bit
[15]        zero
[47:16]     sector address
[79:48]     byte mask
[223:80]    zero
[255:224]   CRC
=========== ===========================================

Configuration packet:

=========== ===========================================
bits        field
=========== ===========================================
[3:0]       type, 2
[4]         1 for a write, 0 for a read
[7:5]       zero
[15:8]      register address
[23:16]     tag
[55:24]     write data, ignored for a read
[223:56]    zero
[255:224]   CRC
=========== ===========================================

Restart packet: type 3 in bits [3:0], CRC in bits [255:224], zero elsewhere.

The receiver does not check the bits given as zero. The CRC is CRC-32 with the
IEEE 802.3 polynomial, as Ethernet and zlib compute it (reflected form
``32'hEDB88320``, initial value all ones, final inversion), over the bytes of
the packet's flits in order, each flit sent as its 32 bytes from byte 0
(bits [7:0]) to byte 31, with the CRC field taken as zero. The CRC field holds
the 32-bit result with its least significant bit in bit 224. For a store the
message is 64 bytes, header then data. For example, the CRC of a restart
packet is ``crc32`` of the 32 bytes ``03 00 .. 00``, which is
``32'hD015_5D12``.

Receiving
---------

After a reset, or once alignment is lost, each lane's read side drops words
until a marker word is at its head. When all four lanes hold a marker at
their heads, the four markers are taken as one flit at position 0 and the link
is aligned. A marker that has waited at its head for more than eight cycles
while another lane has none is dropped, and the search goes on. The wait is
counted in core cycles.

Once aligned, a flit is read in each cycle in which all four lanes hold a
word. At position 0 all four words must be markers. Otherwise the link counts
an alignment loss, drops the flit and any packet in progress, and searches
again. At any other position a marker word is ordinary data.

A packet is dropped if its CRC fails or its type is reserved, and the link
pulses ``status_crc_error``. Such a packet counts only as a CRC error, even if
it would have been dropped for another reason. A good packet is handled by
type.

- Store: offered to the block on the store port, through a queue of six
  entries. A store that finds the queue full, or that arrives before a
  restart packet since the last core reset, is dropped and counted
  (``status_store_drop``).
- Configuration: offered on the configuration port, through a queue of two
  entries. A request that finds the queue full is dropped and counted
  (``status_config_drop``).
- Restart: sets ``status_restarted``, which stays set until the next core
  reset. A second restart changes nothing.
- Idle: nothing.

The receiver never waits. The lanes have no ready, so it takes one flit in
every cycle in which one is present, and a full queue drops.

A lane word that arrives while its elastic buffer is full is lost. The lane
side sees the buffer as full from the read pointer it has synchronized, and
the loss is counted (``status_overflow``) only while the link is aligned. At
line rate with skew inside the limit the buffer fills only while the link
searches and a store data word equal to the lane's marker waits at the head
for the eight-cycle limit. A marker lost then makes the link search for one
more marker period.

Sender rules
------------

The block works only with a sender that keeps these rules.

1. A source has at most 64 stores unreleased. A store is released when a
   release message for its source covers it. Messages release each source's
   stores in sequence order.
2. Sequence numbers of a source count up by one from 0, modulo 128. The sender
   may send a source's stores on any link and in any order.
3. The sender keeps every store until it is released. When it reads a gap
   status bit as set, it sends the source's oldest unreleased store again, and
   clears the bit. A source whose unreleased stores were all lost opens no gap,
   so the sender also sends the oldest unreleased store again when the source
   has had no release for 2,000 cycles.
4. A link has at most two configuration requests outstanding. A request is
   outstanding from the request until its response, or until the sender
   gives it up. The sender may give a request up once the response time of
   the section Configuration registers has passed without its response (32
   core cycles from the last lane word of the pad after the request, not
   counting cycles in which ``config_rsp_valid`` is high and
   ``config_rsp_ready`` is low). It adds its own delays to the lanes and
   back from the response port, and the cycles in which its fabric held
   back a response that the block offered. A request given up was never
   carried out and may be sent again. The sender uses a tag again on a link
   only once no response with that tag can still reach it, and ignores a
   response whose tag matches no outstanding request.
5. After a core reset the block sends a release message with count 0 for
   each source, sources 0 to 15 in order. When the sender sees the first of
   them, it forgets all unreleased stores and starts every source at sequence
   number 0. On each link it then sends one restart packet followed by a read
   of ``LINK_STATUS``, and sends no stores there. If the read shows the link's
   restart bit clear, or the sender gives the read up under rule 4, it sends
   the next restart and read, and so on. Stores follow once a read shows the
   bit set. A restart is never sent while an earlier restart's read is
   outstanding. The read follows its restart on the link, so once the read
   is answered or given up the restart has been taken or dropped, and no
   store is ever sent behind a restart that may still be in flight. The
   first handshakes after a core reset usually reach the links while they
   search for their markers, and end in a time-out.
6. Packets start at even positions only, as given above.
7. Release messages and configuration responses reach the sender in the
   order the block sent them, so the fabric carries both ports back on one
   ordered path.
8. A resent copy of a store must not stay on a link while its source commits
   64 newer stores. The sender's release round trip, which sets how fast a
   source can move on, is assumed to be far longer than a store's stay in the
   block.

A store sent twice, once it has been written into its slot, finds the slot
valid or outside the window, and is dropped and counted in ``SLOT_DROPS``.

Slots and commit
----------------

The block holds 64 slots per source. A store of source s with sequence number
q is written to slot (s, q mod 64) when q lies in the source's window, that is
when (q - head) mod 128 is less than 64, and the slot is empty. Otherwise it
is dropped and ``SLOT_DROPS`` counts it. Both tests are made when the store
wins its bank, not when it arrives. ``head`` starts at 0 after a core reset.

Whenever the slot at a source's head is full, the block commits the run of full
slots from the head, up to four at a time, and advances the head. Within a
run, stores that follow each other and have the same sector address are merged
into one home-port transfer: the mask is the OR of their masks, and each byte
comes from the latest store whose mask bit for that byte is set. Data bytes
whose mask bit is clear carry no meaning. A merged transfer goes to home port
P, the XOR of all 32 bits of its sector address.

Each committed run sends one release message with its source and its length
(1 to 4). At most one message is sent per cycle.

Stores of one source leave in sequence order over both ports: a transfer is
offered on its port only when no older transfer of the same source is still
waiting on either port. Order between sources is free. When a port is free,
it offers the oldest of its waiting transfers that no older transfer of its
source holds back at that time, and holds that offer until it is taken, even
if an older transfer becomes free to leave in the meantime. The two ports
share one output buffer, so a port held not ready stops the other once the
buffer holds only its transfers.

Gap status. While a source's head slot is empty and any of its other slots is
full, the source's gap timer counts cycles. The count of a cycle is the
number of counting cycles since the timer last restarted, that cycle
included. In a cycle whose count is equal to or above the limit held in
``GAP_LIMIT``, the source's bit in ``GAP_STATUS`` is set at the edge that ends
the cycle, and the timer restarts from 0 at that edge. The timer also
restarts whenever the condition ends. A gap that stays open after its bit is
cleared therefore sets the bit again a limit's worth of cycles after the
previous set, not after the clear. The bit stays set until a configuration
write of 1 to it. The limit resets to 1,024, so with ``GAP_LIMIT`` never
written a gap open for 1,024 cycles sets its bit, as in release 1.1.

A write to ``GAP_LIMIT`` changes no timer. The old limit governs the cycle of
the write, and the new limit every later one, while each timer keeps its
count. Three cases follow, and exactly one applies to each timer. If the
old limit sets the bit at the edge of the write, the timer restarts there
and the new limit times the next set. If the gap ends at that edge, the
timer restarts and the new limit times the next gap. Otherwise, let c be
the count of the timer's first counting cycle after the write (its count
at the write plus one). A new limit at or below c sets the bit at the end
of that cycle, and a higher one sets it when the count reaches the new
limit, so the time is still measured from the timer's last restart.

Configuration registers
-----------------------

Requests from the four links are served one per cycle, in round-robin order
between links. A link's next request is taken no sooner than three cycles
after its previous one. Each gets one response on the response port, with its link
and tag. A read of an unlisted address returns 0, and a write to it does
nothing. Addresses are register numbers. A request is carried out at the
edge at which its response enters the two-entry response queue. A read
returns the registers as they stood just before that edge, and a write
changes them at that edge. With ``config_rsp_ready`` high and the queue empty,
this is the edge after which ``config_rsp_valid`` first shows the response.
A request waits while the queue holds two responses, including the cycle in
which one of them leaves.

A request that a link decodes is answered within 32 core cycles, not
counting cycles in which ``config_rsp_valid`` is high and
``config_rsp_ready`` is low, in which the fabric holds back a response
that the block offers. A cycle in which no response is offered counts
whatever ``config_rsp_ready`` is, so the time runs out also where the
fabric raises ready only while a response is offered. The time runs from the
rising ``rx_clk`` edge that captures the last lane word of the pad after the
request to the edge at which its response is transferred. A request that has
no response by then was lost on its link, was never carried out, and will
get no response later. A link loses a request that arrives while it searches
for its marker, one with a bad CRC, one in a flit that an alignment loss
drops, and one that finds its configuration queue full. After a core reset
each link searches again, for up to one marker period of 256 flits (about
435 core cycles) after the lanes deliver words, so requests that reach it
in that time are dropped, not held. The sender's time-out (sender rule 4)
recovers every such loss.

========= ================ ====== ===============================================================
address   register         access content
========= ================ ====== ===============================================================
0x00      ``IDENT``        RO     ``32'h5743_0002`` (release 1.1: ``32'h5743_0001``)
0x01      ``SCRATCH``      RW     32 bits with no effect, for testing the configuration path, resets to 0
0x02      ``GAP_STATUS``   RW1C   bit s: source s has had a gap open for ``GAP_LIMIT`` cycles
0x03      ``LINK_STATUS``  RO     bit L: link L aligned; bit 4+L: link L has seen a restart
0x04      ``SLOT_DROPS``   RW     stores dropped outside the window or at a full slot
0x05      ``GAP_LIMIT``    RW     cycles a gap stays open before its bit is set, 1 to 1,024 in bits [10:0]
0x10+8L   ``CRC_ERRORS``   RW     link L: packets dropped for CRC or type
0x11+8L   ``ALIGN_LOSS``   RW     link L: alignment losses
0x12+8L   ``OVERFLOWS``    RW     link L: lane words lost to a full buffer
0x13+8L   ``STORE_DROPS``  RW     link L: stores dropped before restart or at a full queue
0x14+8L   ``CONFIG_DROPS`` RW     link L: configuration requests dropped at a full queue
========= ================ ====== ===============================================================

Counters are 16 bits, read as bits [15:0], and stop at 65,535. A write of any
value sets a counter to 0. A dropped configuration request gets no response.

``GAP_LIMIT`` resets to 1,024 and reads with zeros above bit 10. A write
whose 32-bit data lies from 1 to 1,024 sets it. Any other write (0, above
1,024, or with a bit set above bit 10) leaves it unchanged, and gets the
usual write response. Software reads the register back to see whether a
write was taken. Release 1.1 has no ``GAP_LIMIT``: its address 0x05 reads 0
and ignores writes, and its limit is fixed at 1,024.

Meeting requests
----------------

============================================== =====================================================================
case                                           outcome
============================================== =====================================================================
two sources write one sector                   order between the two is free; each source's own stores keep order
two links write one bank in one cycle          one write per cycle, the links taking turns in round-robin order
a commit read and a write meet at a bank       the read goes first; a write refused twice reserves the bank, and
                                               later commit runs avoid it until the write is done
two links carry the same slot                  the first written fills it; the second finds it full and is dropped
a store into a full slot                       dropped and counted in ``SLOT_DROPS``
configuration requests from four links         served one per cycle, round-robin between links; order free
configuration request lost on a link           no response, and not carried out. The sender gives it up after the response
                                               time (sender rule 4) and may send it again
gap timer reaches its limit as a clear lands   the bit stays set
limit written as the old limit sets the bit    the bit is set and the timer restarts at that edge, and the new
                                               limit times the next set
limit written at the edge that ends a gap      the timer restarts from 0, and the new limit times the next gap
limit written at or below the next count c     the bit is set at the end of the first counting cycle after the
                                               write, and the timer restarts (c is that cycle's count)
limit written above the next count c           the bit is set when the count, from the timer's last restart,
                                               reaches the new limit
limit written outside 1 to 1,024               the limit and every timer are unchanged, and the write gets its
                                               response
limit written from two links                   carried out one per cycle in round-robin order; the later write
                                               in range stays
counter event in the cycle of a write          the counter is set to the events of that cycle (0 to 4)
two transfers of one source on both ports      the older leaves first, whatever the ports' ready
============================================== =====================================================================

Resets
------

========================= ================================================================================
reset                     effect
========================= ================================================================================
``core_rst_n``            clears every slot, head, queue, counter, timer and status bit of the block and the
                          links, and returns ``GAP_LIMIT`` to 1,024.
                          Assertion and release both take effect at a ``core_clk`` edge: outputs are low from
                          the third edge after the pin falls, the block leaves reset at the fourth edge after
                          it rises, and the links two cycles later.
                          While it is low, every core-side handshake (``store_valid``, ``store_ready``,
                          ``config_valid``, ``config_ready``, ``home<P>_valid``, ``credit_valid``,
                          ``config_rsp_valid``) is low.
                          Afterwards the release messages of sender rule 5 go out, one per cycle.
``l<L>_rx_rst<N>_n``      clears that lane's input register, buffer and write pointer. While any lane of a
                          link is in reset, the link's four buffers read as empty and the link searches for a
                          marker. A packet in progress is lost, and nothing is counted for it.
                          The lane takes words again from the sixth rising edge of its clock after the pin
                          rises (the seventh where the pin rises close to an edge).
                          A lane reset must stay low for at least two cycles of its lane clock.
========================= ================================================================================

A lane reset loses at most the packets in flight on its link. The sender's
rule 3 recovers the stores among them through the gap status.

Latency
-------

From the rising ``rx_clk`` edge that captures the last lane word of a flit to
the ``core_clk`` edge that loads the deskewed flit register takes at most two
``rx_clk`` cycles plus eight core cycles, at any lane phase and with skew up
to the limit.
