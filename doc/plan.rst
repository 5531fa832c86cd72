..
   ===========================================================================
   plan.rst : Coshocton-GFR block specification
   ===========================================================================

===========================
Coshocton-GFR specification
===========================


1 Design
========

Coshocton-GFR decapsulates the GTP-U traffic of one 400GbE tap port and marks
every inner packet with the subscriber that owns its tunnel. The MAC's stream
enters on a 512-bit AXI4-Stream. The block removes the outer Ethernet, IP, UDP
and GTP-U headers with their extension headers, keeps the QFI, reassembles
fragmented IPv4 datagrams at the outer and at the inner level, and looks the
tunnel endpoint identifier (TEID) up in a hashed table of 1,024 tunnels. The
inner packet leaves on a 512-bit AXI4-Stream with a 64-bit TUSER that carries
the subscriber index, the QFI, the TEID and flags. Byte and packet counts are
kept for each of the 1,024 subscribers. Session events arrive on a 128-bit
valid/ready control-plane port, and configuration, counters and records are
reached through a request/acknowledge register port. What is seen at the ports
and registers is specified in the Coshocton-GFR interface specification.

The block is one flat level, top module ``gfr``, implemented in ASAP7 with
eight ``fakeram_256x128`` macros. The instance count was estimated at
about 50,000, and section 9.1 gives the size as built. The core clock
runs at 1.171875 GHz in R400 mode, which is 1.5 times the 781.25 MHz word rate
of 400GbE on 512 bits, and at 585.9375 MHz in R200 mode. The pipeline takes
one beat per cycle and one packet every two cycles. The number of reassembly
contexts is the parameter ``REASM_CONTEXTS`` of ``gfr``. It is 8, values from
8 to 32 are accepted, and the line rate does not depend on it. It moves the
area more than any other choice.

The units are listed below in data-flow order, from the west edge to the east
edge. Instance names are fixed, because the floorplan scripts find cells by
them.

=========== =========== =============== ==================================================
Instance    Module      Clocks          Function
=========== =========== =============== ==================================================
u_ingress   gfr_ingress core            Port registers, skid buffer, spacing rule, discard after a core reset
u_parser    gfr_parser  core            Header parse and packet class
u_aligner   gfr_aligner core            Removal of the outer headers by a two-stage funnel shift
u_reasm     gfr_reasm   core            Fragment store, contexts, timeout scan, replay and merge
u_teid      gfr_teid    core            TEID lookup in two hashed ways and a 16-entry stash
u_update    gfr_update  cp, core        Event FIFO, create, modify and delete sequencer, stash relocation
u_egress    gfr_egress  core            TUSER assembly, output port registers, record update requests
u_record    gfr_record  core            Read-modify-write of the 1,024 subscriber records
u_regs      gfr_regs    reg, core       Register port, counters, record read, rate-switch sequencer
u_clkctl    gfr_clkctl  all             Rate switch, scan clock muxes, reset synchronizers
=========== =========== =============== ==================================================

Common field positions and sizes are ``localparam`` values in
``rtl/gfr_params.vh``, which every unit includes inside its module body.


2 Pipeline
==========

2.1 Internal stream
-------------------

Every unit boundary carries the same beat bundle. Its signals take the prefix
of the stage that drives them (``ing_``, ``prs_``, ``aln_``, ``rsm_`` and
``tid_``). The bundle is given in the following table.

========== ======= ===========================================================
Signal     Width   Meaning
========== ======= ===========================================================
valid      1       The beat is valid in this cycle
data       512     Byte 0 in bits 7:0, first on the wire
keep       64      Byte enables, contiguous from byte 0
sop        1       First beat of a packet
eop        1       Last beat of a packet
err        1       MAC error, meaningful with eop
desc       190     Packet descriptor, valid with sop (from the parser on)
========== ======= ===========================================================

At every boundary two beats with ``valid`` and ``sop`` are at least two cycles
apart, so a one-beat packet is followed by an idle cycle or by a beat that
does not start a packet. This spacing rule leaves every other cycle of the
TEID macros to the update engine. Record updates are sent at the end of a
packet, and a two-beat packet followed by a one-beat packet ends in two
consecutive cycles, so the rule allows at most two record updates in any
three cycles. Every unit checks the spacing of its input with an immediate
assertion.

2.2 Head segment and hold
-------------------------

The ingress, the parser, the aligner and the input stage of the reassembler
form the head segment, which can hold. Everything below the reassembler's
merge (u_teid, u_record and u_egress) is a valid-qualified pipeline of fixed
latency that never stalls, and the analytics neighbour accepts every beat, so
the output has no TREADY.

u_reasm drives ``head_hold`` from a register. While it is 1, every
head-segment stage keeps its registers through its stage enable, and u_ingress
keeps arriving beats in its skid buffer, which makes ``s_axis_tready`` fall. A
beat crosses a head-segment boundary at a clock edge where its ``valid`` is 1
and ``head_hold`` is 0. The hold is set for the next cycle in these cases:

* the merge skid holds a beat after this edge,
* a one-beat fragment is accepted at the reassembler input, which holds the
  input for two cycles,
* the last beat of a stored piece is accepted in the cycle in which the
  piece commits (two beats without a gap), or the piece comes up short,
  which holds the input for one cycle,
* a replay has waited long enough for the merge (section 3.4) and no packet
  is open at the reassembler input.

The merge has a skid of two beats. A beat of a packet that is not stored
enters it when the beat cannot pass the merge, mostly because the replay owns
the merge, and the hold rises in the next cycle. The hold is not raised ahead of need, so one more beat, accepted at
the reassembler input in the cycle in which the first beat entered the skid,
can still follow it. Stored fragments never enter the skid, so fragments
keep moving into the buffer while a replay owns the merge.

A stored piece of two or more beats finishes in the cycle after its last
beat, when the next packet can already be at the input. The input stage
therefore works out from the last input beat, and from the context as the
piece's commit left it, whether the finish will close the context. It
registers the result, and a packet in the next cycle does not match a
context that the finish closes. The holds after
a fragment cover the cases that cannot be worked out a cycle ahead. A
one-beat piece finishes one cycle late, so that the sums of its own commit
are visible. A piece that commits in the cycle of its last beat has not yet
updated its context, and a short piece returns chunks. The last case of the
list keeps a replay from waiting without bound behind back-to-back packets
that are not stored.


2.3 Packet descriptor
---------------------

The parser produces one descriptor for each packet, and the aligner and the
reassembler pass it on. Its fields and their positions in the 190-bit vector
are as follows.

====== ===== ===== ===========================================================
Field  LSB   Width Meaning
====== ===== ===== ===========================================================
cls    0     3     Packet class (see below)
strip  3     7     Leading bytes the aligner removes (outer headers of GPDU and GPDU_IFRAG, else 0)
rhdr   10    7     Header bytes the replay removes from a stored piece
teid   17    32    GTP-U TEID (GPDU, GPDU_IFRAG, OFRAG_FIRST)
qfi    49    6     QFI from a PDU session container, else 0
fkey   55    88    Source, destination, identification and protocol of the fragmented IPv4 header
foff   143   13    Fragment offset in 8-byte units
fmf    156   1     More-fragments flag
flen   157   16    Fragment payload bytes (total length less the IPv4 header)
slen   173   16    Bytes to store
ifrag  189   1     OFRAG_FIRST whose inner packet is itself an IPv4 fragment
====== ===== ===== ===========================================================

The field ``rhdr`` holds, for an outer fragment, the Ethernet header and the
outer IPv4 header, and for OFRAG_FIRST also the UDP and GTP-U headers with the
extension headers. For an inner fragment it holds the inner IPv4 header. The
field ``slen`` is the inner IPv4 total length for GPDU_IFRAG, and the Ethernet
header length plus the outer IPv4 total length for an outer fragment. The
field ``fkey`` holds the source address in bits 31:0, the destination in bits
63:32, the identification in bits 79:64 and the protocol in bits 87:80.

The classes are encoded as follows.

===== ============== =========================================================
Code  Class          Packet
===== ============== =========================================================
0     PASS           Anything that is not a G-PDU handled below
1     GPDU           G-PDU whose inner packet is not a fragment
2     GPDU_IFRAG     G-PDU whose inner IPv4 packet is a fragment
3     OFRAG_FIRST    First outer IPv4 fragment of a G-PDU, all headers inside it
4     OFRAG_NEXT     Outer IPv4 fragment at a non-zero offset
===== ============== =========================================================

2.4 Latency
-----------

The latencies of the units are given below in core cycles. A stream latency
runs from the first beat of a packet at the unit's input to the same beat at
its output, with the head not held and no gap in the input beats.

================== ========= =================================================
Path               Cycles    Condition or detail
================== ========= =================================================
u_ingress          2         From the ``s_axis`` transfer, more after a one-beat packet or when the second beat is late
u_parser           6
u_aligner          4         A packet leaves in the slot of its first input beat
u_reasm            2         Packets that are not stored
u_teid             4         Hash, macro read, registered data, compare and select, output register
u_egress           1         To the ``m_axis`` port registers
``s_axis`` to      19        Sum of the above, for a packet that is not stored
``m_axis``
Replay take        about 2   From the last beat of the completing piece to the take of its context
Replay set-up      7 + n     From the take to the hand-over, for a datagram of n pieces (4 for a piece-by-piece replay)
Queue fill         about 8   From the hand-over to the first beat in the output queue
Replay request     0         When the packet is in the queue whole, or 20 beats of a longer packet
Merge wait         up to 16  From the request to the grant, plus the end of the packet at the merge (section 3.4)
Replay start       2         From the merge grant to the first replayed beat at the u_reasm output
Record update      1         From the ``eop`` beat on ``m_axis`` to ``rec_upd``
Record read        1 to 2    From ``rec_upd`` to the bank read, with an empty queue
Record write       7 to 8    From ``rec_upd`` to the bank write, with an empty queue
Record register    6 to 7    From ``rec_rd_req`` to ``rec_rd_ack``, with fewer than three updates queued
read
Event              4 to 6    From the FIFO pop to the last table write
================== ========= =================================================

Cycles between ports are counted from the edge at which a beat is
transferred on ``s_axis`` to the edge at which it is transferred on
``m_axis``, one edge after the ``m_axis`` registers load it, so the 19 cycles
read 18 up to that load.

The replay rows add up to the bound that the interface specification,
section 5.3, gives for a datagram of up to 24 beats behind back-to-back
frames. The last piece takes at most 14 + 24 cycles from its first beat at
``s_axis`` to its end at the store, the set-up takes 2 + 15 cycles, the
queue fills in 8 + 24 cycles, the merge waits 16 cycles and the end of a
packet, and the replayed packet reaches ``m_axis`` 7 cycles after the grant.
With two-beat frames in the main stream this is 112 cycles. Each piece after
the first adds 2 cycles of segment set-up to the sequencer, and each piece
boundary can add one partial read beat, which is up to 21 cycles for 8
pieces. The sum is at most 133 cycles, against the bound of 150. In this
case no fragment is stored and the input is never idle, so the merge wait
takes its full length.


3 Units
=======

3.1 u_ingress
-------------

The ingress registers the ``s_axis_*`` inputs at the port and puts the beats
into a two-beat skid buffer. Because ``s_axis_tready`` comes from a flop, a
beat can still arrive in each of the two cycles after it is decided, so ready
stays 1 only while the skid buffer has room for two more beats. The spacing rule is
applied at the skid output, which inserts one idle cycle after a one-beat
packet. The first beat of a multi-beat packet leaves only when its second beat
has arrived, so the parser sees the first two beats in consecutive cycles.
Ready is 0 while the core is in reset or its sweep is running. The unit has
a second reset input, ``rst_port``, which takes the port copy
``core_rst_port`` and gates the ready flop at the pin (section 6.4).

While ``rate_hold`` is 1 no new packet starts. A packet already open at the
port is let through one beat at a time, so that its ``tlast`` is seen before
the next beat is allowed. A first beat that is already offered when the hold
arrives may still be taken, and its packet is then finished.

The flag ``in_pkt`` is set by an accepted beat without ``tlast`` and cleared
by ``tlast``. It is reset only by ``core_por``. If it is set when a core reset
begins, the ingress discards the beats up to and including the next ``tlast``
after the sweep. Ready does not fall for the skid buffer during the discard,
because the discard ends only with an accepted ``tlast``. The discarded beats
are counted by ``st_discarded_beat`` alone. ``st_rx_packet`` and
``st_rx_mac_error`` count only beats that are passed on. The unit reports
``ingress_busy`` while it holds a beat or a packet is open at the port.

3.2 u_parser
------------

The parser classifies each packet from its first 128 bytes, which are the
first two beats. The classification rules are given in the interface
specification, section 5.1. The first beat is held until the second has been
seen, so the descriptor is complete with ``sop``. The descriptor stays on
``prs_desc`` until the next packet starts. Fields that do not apply to the
class are 0, and the descriptor of a PASS packet is all zero. The parser
sends ``st_not_gtp`` for each PASS packet and reports ``prs_busy``.

3.3 u_aligner
-------------

The aligner removes ``strip`` leading bytes (0 to 127) and packs the
following beats. Output beat i of a packet is made from input beats i + d
and i + d + 1, where d is 1 when ``strip`` is 64 or more and the first input
beat is dropped. A beat that becomes empty is dropped and ``eop`` moves to the
beat before it. With ``strip`` = 0 the beats pass unchanged. Each packet
leaves in the slot of its first input beat, so the spacing of packet starts
is kept. The shift is done in two registered stages, a coarse one of 64, 32,
16 and 8 bytes and a fine one of 4, 2 and 1 bytes. Their selects fan out to
512 bits, so they are registered and replicated for each 64-bit lane.

3.4 u_reasm
-----------

The reassembler has an input stage, a store stage, a context table, a
timeout scanner, a replay engine and a merge. Packets that are not stored
pass it in two cycles.

The input stage matches each fragment against the open contexts by the key
{level, TEID for the inner level, source, destination, identification,
protocol}. A new key takes the lowest free context. A piece is stored when
all of these hold:

* its stored length ``slen`` is 1 to 16,384 bytes,
* ``ceil(slen / 128)`` chunks are free and not yet claimed by a piece being
  stored,
* it matches an open context that holds fewer than 8 pieces, or a free
  context exists.

A fragment that fails the first two conditions, or that needs a new context
when none is free, passes through at once and is flagged FRAG_PASS. An open
context that it belongs to then lacks that piece and times out. A piece
that arrives at an open context that already holds 8 pieces also passes
through with FRAG_PASS, and the context is replayed piece by piece. Stored
fragments stop at the store stage and do not cross the merge themselves. An
inner fragment is stored from its inner IPv4 header, after the aligner has
removed the outer headers. An outer fragment is stored whole, up to ``slen``
bytes, so Ethernet padding after the IPv4 packet is not stored. A fragment
that passes through leaves exactly as it arrived. The first outer fragment is
parsed in full on arrival, and its TEID, QFI and header lengths are kept in
the context.

The context takes its TEID, QFI and flags from its piece at offset 0 (for
the outer level, the OFRAG_FIRST piece), and from its first piece until that
piece arrives. It sums the payload bytes of its pieces and compares the sum
with the total length given by the last piece (MF = 0). The context breaks,
and is replayed piece by piece in arrival order, in these cases:

* a piece ends with a MAC error,
* a piece is short, which means that fewer bytes arrived than its IPv4
  total length gives,
* a second last piece arrives, or the sum exceeds the total once the last
  piece is in,
* a ninth piece arrives,
* the context times out.

When the sum equals the total, the replay engine walks the pieces in offset
order and breaks the context on a gap, an overlap or an empty piece. An
overlap that leaves the sum below the total, like a missing last piece,
breaks the context only when it times out or takes a ninth piece. A short
piece is replayed with the bytes that arrived, and its last beat does not
carry MAC_ERROR. A context stops matching as soon as it completes or breaks,
and a later fragment with the same key opens a new context.

The timeout scanner visits one context per cycle. A free-running divider
counts units of 256 core cycles, and each context keeps the unit count of its
first piece. A context expires when its age in whole units exceeds
``timeout_units``, where 0 counts as 1. It therefore expires between
TIMEOUT x 256 and (TIMEOUT + 1) x 256 cycles after its first piece, plus up
to ``REASM_CONTEXTS`` + 2 cycles for the scan. The age is a 16-bit
difference, so TIMEOUT = 0xFFFF never expires.

The context table holds, for each context, the 89-bit key, the TEID, QFI,
header lengths and flags of its first piece, and a piece table of up to 8
pieces. The key holds no TEID of its own. An inner fragment matches only a
context whose TEID field equals its TEID, so one inner IPv4 key under two
TEIDs opens two contexts. A piece at offset 0 rewrites the key with the equal
key, so that the key and the first-piece fields load under one enable. Slot 0
of the piece table holds the newest piece, and every commit shifts the pieces
of that context by one slot, so one enable loads a whole row.

Contexts that have completed or broken wait for the replay engine, which
takes them in round-robin order about two cycles after the last piece was
stored. The set-up of a context works on a copy of its fields and overlaps
the replay of the context before it. It takes one cycle to take the context,
two to prepare, one per piece to put the pieces in offset order, one for the
final check and three to patch the header. Each step of the order walk
takes exactly one cycle. The lowest remaining offset is found as a one-hot
vector and its piece fields are taken by AND-OR, which keeps the step inside
the period. A walk of two cycles per step was tried and took a replay to 171
cycles in test=frag, over the bound of section 2.4. The context is handed
over to the
beat sequencer as soon as the sequencer has issued the last beat of the
context before it and the field queue below has a free entry. A piece-by-piece replay skips the order check and reads the piece
table in reverse, which is arrival order.

The beat sequencer reads the pieces, removes ``rhdr`` bytes from each and
concatenates them. The first piece of an inner datagram keeps its IPv4
header, which becomes the header of the datagram. Every header length that is
removed is even (Ethernet with 0 to 2 tags is 14, 18 or 22 bytes, the others
are multiples of 4), so the concatenation works in 2-byte units, which keeps
the shifter at 32 positions. For an inner datagram the engine writes the IPv4
total length (IHL x 4 + payload), clears MF and the offset, keeps the reserved
and DF bits, and updates the header checksum of the offset-0 piece
incrementally (RFC 1624, section 3). ``replay_block`` is tested only when the
engine takes a new context, so a context already taken is replayed to its
end.

The sequencer reads ahead into an output queue of 24 beats. It reads
whenever the buffer has no store in that cycle and the queue, counting the
beats still in the read pipeline, has room. A queued beat carries its byte
count modulo 64 and its error bit, and ``keep`` is rebuilt from the count at
the output register, so the output keep is always contiguous. The TEID, QFI,
lookup and flag fields are held once per context in a queue of two entries
beside the beat queue, from the hand-over until the last beat of the context
leaves. The depth of 24 beats is derived in section 7.2.

The merge joins the replay to the main stream. The replay asks for the merge
once a packet is in the queue whole, and a packet longer than the queue asks
once 20 beats are queued. The merge grants the replay only at a packet
boundary of the main stream, when the skid is empty and no beat of a packet
that is not stored is in the store stage. At such a boundary the replay is
granted while a fragment is being stored or the reassembler input is idle,
so that its beats leave while the head has no packet for the merge. A wait
counter limits the time spent waiting for such a cycle:

* A packet queued whole raises the hold (section 2.2) once it has waited 15
  cycles, and is granted at the next boundary.
* A packet longer than the queue does the same after 63 cycles.

The counter restarts at the grant and stays 0 while the replay owns the
merge. The request of the packet that owns the merge stays up until its last
beat leaves, and a counter that kept running would raise the hold with the
skid empty and stop the stores. An assertion in u_reasm checks that the
replay's ownership holds the head only for the skid or a fragment end.

The replay keeps the merge until the last beat of its packet, and gaps are
allowed inside the packet when the queue runs empty. A broken context is
replayed piece by piece, and each piece is a merge grant of its own, so other
packets can pass between the pieces. The spacing rule is applied again at the
merge output, because a replayed packet could otherwise start one cycle after
a one-beat packet. The merge output carries the ``rsm_*`` bundle with
``rsm_lookup``, ``rsm_teid``, ``rsm_qfi`` and ``rsm_flags`` (the TUSER flag
bits NOT_GTP, REASSEMBLED, FRAG_PASS, FRAG_REPLAY, INNER_FRAG and
OUTER_FRAG).

The unit reports ``reasm_busy`` while the merge or the replay has a packet
open, beats in flight or beats in the output queue. It also reports
``contexts_used`` (contexts holding pieces or waiting for the replay) and
``chunks_free`` (chunks not holding data). It sends the pulses
``st_reasm_done``, ``st_piece_replayed`` and ``st_frag_passed`` one cycle
after the last beat of the packet leaves the merge.

3.5 u_teid
----------

For a packet with ``rsm_lookup`` = 1, u_teid hashes the TEID for both ways,
reads both bucket macros in one cycle, compares the six stored quotients and
the sixteen stash TEIDs, and selects the subscriber of the matching entry.
The pipeline has four stages: the hash is registered, the macros are read in
the next cycle, the read data is registered with the hazard compare (section
4.3), and the compare and select feed the output register. The stash is
compared from its current contents in the compare stage, so each lookup sees
the buckets and the stash as they stood at the end of the cycle before its
compare. The output adds ``tid_sub``, ``tid_hit`` and the HIT or MISS flag to
the stream. The result is valid with ``sop``, and u_egress holds it for the
packet. The unit also sweeps its macros after a core reset and sends the
pulses ``st_gpdu_hit`` and ``st_teid_miss``.

While the update engine moves an entry to its other bucket, the entry exists
in two places for a few cycles, and a lookup can match both. The two copies
carry the same subscriber, so the OR of the matching subscribers is still
correct. The one-hot assertion on the matches accepts several matches only
when their subscribers are equal.

u_teid and u_update share the bucket macros through the signals in the
following table, all on the core clock. ``lookup_next`` is ``valid``,
``sop`` and ``rsm_lookup`` of the input, and the lookup reads the macros in
the next cycle.

================ ========= ====================================================
Signal           Direction Meaning
================ ========= ====================================================
lookup_next      to upd    A lookup reads both macros in the next cycle, which the update engine must leave free
upd_rd           to teid   Read both macros in this cycle
upd_rd_bucket0   to teid   Bucket index for way 0 (8 bits)
upd_rd_bucket1   to teid   Bucket index for way 1 (8 bits)
upd_rd_valid     to upd    The read words are valid, two cycles after ``upd_rd``
upd_rd_word0/1   to upd    The read words, registered (128 bits each)
upd_wr           to teid   Write one macro in this cycle
upd_wr_way       to teid   Way to write
upd_wr_bucket    to teid   Bucket index (8 bits)
upd_wr_word      to teid   Word to write (128 bits)
stash_wr         to teid   Write one stash entry
stash_wr_idx     to teid   Stash index (4 bits)
stash_wr_entry   to teid   Entry {valid, sub[9:0], teid[31:0]}
stash_all        to upd    The sixteen stash entries (16 x 43 bits)
teid_sweep_done  out       The bucket sweep after a core reset has ended
================ ========= ====================================================

3.6 u_update
------------

The update engine holds the asynchronous event FIFO from the cp domain to the
core (gray pointers, depth 8), drives ``cp_ready``, and applies the events one
at a time. A FIFO entry has 44 bits, {op[1:0], sub[9:0], teid[31:0]}, where op
0 marks an opcode other than 1 to 3. ``cp_ready`` is the FIFO's
``wr_ready`` flop (section 6.4). It is 1 when the core half is out of
reset and its sweep has ended (both seen through a synchronizer in the cp
domain) and the FIFO is not full. A cp reset alone does
not reset the sequencer, so an event that has already left the FIFO is
applied.

The sequencer pops an event only when it is idle, and the event leaves the
FIFO in that cycle. An event with op 0 is counted in EVENT_BAD at the pop.
Any other event reads both buckets in the first cycle after the pop that no
lookup reads, decides two cycles after the read and writes one way or one
stash entry in the first free cycle from the third cycle after the read. The
last write therefore comes 4 to 6 cycles after the pop. The search serves as
the duplicate check of a create, which overwrites an existing entry in place.
The match is taken from way 0 first, then way 1, then the stash. A delete
writes an all-zero slot.

When no event is waiting and the stash is not empty, the engine tries to move
stash entries into their buckets, one at a time. An entry moves into a free
slot of either of its buckets, or a resident entry of one of those buckets
moves to a free slot of its own other bucket first (copy it, then overwrite
its old slot with the stash entry). The stash entry is cleared in the same
cycle as its last bucket write, so every lookup finds it in one place or the
other. Residents of way 0 are tried first, then those of way 1. The bucket
and the quotient give back the resident entry's TEID, because both hash
functions are invertible. The mover is armed after every event and every
successful move. It stops after a full pass over the 16 stash entries without
a move.

A waiting event takes priority. The mover gives way to it at any step before
its first write. Once a move has written, the event waits until the stash
entry is cleared, because an event taken between the writes would find its
TEID twice. A move step delays an event by at most 7 core cycles. A search
that gives way keeps its place: after the event it reads the home buckets
again and goes on with the candidate it had reached. It starts again from
the home buckets' first resident only when the pointer moves on or an event
rewrites the stash entry under it. An entry that cannot move costs its home
read and six candidates, about 50 cycles of mover time, so the mover
reaches every stash entry however that time is split between events.

A create is rejected when both of its buckets and the stash are full, even if
a move could free a stash entry, so rejection depends on the timing of
events. The table was run under steady turnover of delete and create pairs,
both in a Python model of the table and the mover (five seeds of 100,000
pairs each) and in the unit testbench of the RTL (``tests/unit/turnover``,
which also holds three stash entries behind two that cannot move and
requires the third to move within 14 events of a delete that frees its
bucket). The results are as follows.

=========================================== ============ ============ ==========================
Case                                        Run          Rejections   Stash
=========================================== ============ ============ ==========================
1,024 tunnels, no mover                     model        1,230        mean 10.45
1,024 tunnels, one move per event           model        0            mean 0.04, 99th percentile 1, maximum 3
Up to 1,300 tunnels                         model        0
1,400 tunnels                               model        first seen
1,024 tunnels, events back to back,         RTL          56           mean 14.54, maximum 16
2,000 events
1,024 tunnels, 1,500 delete and create      RTL          0            peak 2 to 3
pairs, one event every 28.1 core cycles,
four seeds
Fill of 1,024 random tunnels                RTL          0            peak 3 to 7
=========================================== ============ ============ ==========================

The operating condition of the table is therefore at most 1,024 tunnels and
a mean gap of at least 25 core cycles between events.

The engine sends the pulses ``st_create_ok``, ``st_create_rejected``,
``st_modify_miss``, ``st_delete_miss`` and ``st_event_bad``, and reports
``stash_count`` (a registered count of valid stash entries) and
``stash_peak``, which follows it one cycle later.

3.7 u_egress
------------

The egress holds the output port registers, one cycle after its input, and
assembles TUSER. It keeps the subscriber, HIT, MISS, TEID, QFI and flag bits
55:48 from the first beat of a packet, and takes MAC_ERROR from ``err`` on the
last beat. It counts the bytes of each packet (the sum of ``keep`` over its
beats) in 16 bits. One cycle after the ``eop`` beat of a packet with HIT and
without MAC error is on the port, it sends a record update to u_record
(``rec_upd``, ``rec_upd_sub[9:0]``, ``rec_upd_bytes[15:0]``). The flag
``out_pkt`` is set while a packet is open at the port and is reset only by
``core_por``. If it is set when a core reset begins, the egress sends one
TRUNCATED beat in the second cycle after its own reset copy is released,
before any other beat. A second reset input, ``rst_port``, takes the port
copy ``core_rst_port`` and clears ``m_axis_tvalid`` together with the unit's
own copy (section 6.4). The
unit reports ``egress_busy`` and sends ``st_tx_packet`` for every
first beat. The TRUNCATED beat is not counted.

3.8 u_record
------------

The record updater keeps the 1,024 subscriber records in two banks and adds
each update by read-modify-write (section 4.4). Register reads arrive as
``rec_rd_req`` with ``rec_rd_idx[9:0]`` and are answered by ``rec_rd_ack``
with ``rec_rd_data[63:0]`` = {packets[23:0], bytes[39:0]}. The unit sweeps its
macros after a core reset and reports ``rec_sweep_done``.

3.9 u_regs
----------

The register unit has a reg half on ``reg_clk_t`` and a core half on
``core_clk``. The reg half runs the four-phase port, answers ID and RATE_SEL
itself, and passes every other access to the core half through a toggle
handshake. Its input registers hold the access stable for the core half,
because the host keeps it stable until ``reg_ack``. Only the handshake state
is reset by a reset on either side. A core access cut by a core reset is
issued again once both sides are out of reset, and completes after the
sweep. A register-port reset returns the reg half to idle, and a request
that is still raised then starts a new access.

The core half holds TIMEOUT, the counters, the record read proxy and the
rate-switch sequencer (section 5.5). A REC_LO read returns bits 31:0 of the
record directly and keeps bits 63:32 for REC_HI, which behaves at the port as
a 64-bit holding register. The core half drives ``rate_sel`` to u_clkctl
(reset only by ``core_por``), ``rate_hold`` to u_ingress, ``replay_block`` to
u_reasm (the same flop as ``rate_hold``) and ``timeout_units``, which carries
the TIMEOUT value as written.

Without contention, ``reg_ack`` is first sampled high at the third
``reg_clk`` edge after the edge that raised ``reg_req`` for ID and RATE_SEL,
by the eighth for a core register and by the tenth for a record, in R400 and
R200. The core accesses move by an edge with the rate mode and clock phases.

The counters are 32 bits wide, wrap, and are cleared by a core reset. Each is
fed by one-cycle pulses from one unit, as listed below.

================== ======================== ===============
Register           Pulse                    Unit
================== ======================== ===============
RX_PACKETS         st_rx_packet             u_ingress
TX_PACKETS         st_tx_packet             u_egress
GPDU_HIT           st_gpdu_hit              u_teid
TEID_MISS          st_teid_miss             u_teid
NOT_GTP            st_not_gtp               u_parser
MAC_ERROR          st_rx_mac_error          u_ingress
REASM_DONE         st_reasm_done            u_reasm
PIECES_REPLAYED    st_piece_replayed        u_reasm
FRAG_PASSED        st_frag_passed           u_reasm
CREATE_OK          st_create_ok             u_update
CREATE_REJECTED    st_create_rejected       u_update
MODIFY_MISS        st_modify_miss           u_update
DELETE_MISS        st_delete_miss           u_update
EVENT_BAD          st_event_bad             u_update
DISCARDED_BEATS    st_discarded_beat        u_ingress
================== ======================== ===============

3.10 u_clkctl
-------------

The clock and reset unit contains the rate switch, the three scan clock muxes
and the reset synchronizers (sections 5 and 6). It takes ``rate_sel`` as a
core-domain level and synchronizes it into both PLL domains. It reports the
raw leg enables ``rate_leg_a_on`` and ``rate_leg_b_on``, which their users
synchronize. Its reset outputs are listed in section 6.1. The units take
their core reset from the per-unit copies ``core_rst_unit[8:0]`` and
``core_por_unit``, not from the synchronizer outputs. Kit cells are used
only through the wrappers in the following
table.

================== ========================================= =================
Wrapper            Cell                                      Use
================== ========================================= =================
gfr_clk_gate       ICGx2_ASAP7_75t_SL (SE tied 0)            Leg gate of the rate switch
gfr_clk_or         OR2x2_ASAP7_75t_SL                        Joins the two legs
gfr_clk_mux        AO22x2_ASAP7_75t_SL with INVx2 on select  Scan clock mux
gfr_sync           two flops, parameter WIDTH                Level synchronizer
gfr_rst_sync       two flops                                 Reset synchronizer
gfr_sram_256x128   fakeram_256x128 (instance ``u_macro``)    Every SRAM
================== ========================================= =================


4 Memories
==========

4.1 Macros
----------

Every memory is a ``fakeram_256x128`` behind ``gfr_sram_256x128``. The macro
is 16.72 x 84 um, single-ported, with its signal pins along one long edge on
M4 and the clock and control pins at the top. Its read data is valid only in
the cycle after the read, so it is always registered in that cycle. It has no
write mask, so every partial update is a read-modify-write of the whole word.
The macro has a typical timing view only, so it carries a 10% derate, and
every figure that depends on it is an estimate. The eight macros are used as
follows.

================= ================== ============================================
Memory            Instances          Word
================= ================== ============================================
Fragment buffer   u_reasm.u_buf0..3  128-bit lane of a beat (buf0 bits 127:0 to buf3 bits 511:384)
TEID buckets      u_teid.u_bucket0/1 Three 35-bit entries, one macro per hash way
Records           u_record.u_bank0/1 Two 64-bit records, bank = subscriber bit 0
================= ================== ============================================

4.2 Fragment buffer
-------------------

The four buffer macros share one address and act as one memory of 256 beats.
The buffer is divided into 128 chunks of two beats (128 bytes), 16 KB in all.
Each cycle the buffer performs one access. A store write always wins, and the
replay reads in the cycles that stores leave free, so a replayed packet can
contain idle cycles. The buffer is not swept after a reset, because a chunk is
read only after it has been written.

A store takes the lowest free chunk. The search over the 128-bit free map is
registered, so it runs one cycle behind the pool, and a chunk taken in one
cycle can still be the result of the search in the next. Because a piece can
start in the cycle after the last beat of the piece before it, a second
search that leaves out that result is registered beside it and is used in
the cycle after a take.

4.3 TEID buckets and stash
--------------------------

Each way hashes the 32-bit TEID T with its own invertible function, as given
below. All shifts are logical and truncate to 32 bits.

===== ======================================================================
Way   Function
===== ======================================================================
0     x = T, x ^= x << 13, x ^= x >> 17, x ^= x << 5, h0 = x ^ 0x9E3779B9
1     x = T ^ 0x7F4A7C15, x ^= x >> 16, x ^= x << 9, x ^= x >> 11, x ^= x << 3, h1 = x
===== ======================================================================

Bits 7:0 of the hash select the bucket and bits 31:8 (the quotient) are
stored, so the bucket and the quotient give back the TEID. A bucket word holds
three entries, entry k in bits 35k+34 to 35k as {valid, sub[9:0],
quotient[23:0]}, with bits 127:105 at 0. The two ways hold 1,536 slots for
1,024 tunnels (67% load), and a 16-entry stash of {valid, sub[9:0], teid[31:0]}
in flops takes what the buckets cannot. A lookup hits when a valid entry of
bucket h0 in way 0 or bucket h1 in way 1 holds the quotient, or a valid stash
entry holds the TEID. The subscriber is the OR of the matching entries'
subscriber fields, and at most one entry matches.

A create goes into the bucket with fewer valid entries (way 0 on a tie, lowest
free slot), else into the lowest free stash entry, and is rejected only when
both buckets and the stash are full. The design review (DR-2) filled two ways
of two-entry buckets with random TEIDs and saw the first rejection at a median
of about 440 tunnels. With three entries per bucket and the stash, its fills
of 1,024 tunnels rejected none and the stash peaked at 13.

Lookups use at most every second cycle of each bucket macro, because packets
start at most every second cycle. u_teid announces each lookup one cycle ahead
with ``lookup_next``, and the update engine places its reads and writes in the
other cycles, and does not delay a lookup. A lookup whose bucket read came
before an update write, but whose compare comes after it, takes the written
word when its bucket index in that way matches. A lookup reads in cycle r,
registers the data in r + 1 and compares in r + 2, so only a write in r + 1
has to be taken over. Writes before r are in the macro, and a write in r + 2
is left to later lookups. Because the last write of an event comes at most 6
cycles after its pop, every event is visible to a lookup whose compare stage
is 7 or more core cycles after the pop. The 7-cycle figure has no slack, and
one more register on the engine's path would break it.

4.4 Subscriber records
----------------------

Subscriber s is kept in bank s[0], word s[9:2], half s[1] (bits 63:0 for half
0, bits 127:64 for half 1). A record holds the byte count in bits 39:0 and the
packet count in bits 63:40. Both counts wrap.

Each bank has a fixed slot pattern, given in the following table.

============ ===========================================================
Cycle        Bank access
============ ===========================================================
Even         Read for the oldest queued update, or for a register read
Odd          Write of the update read five cycles earlier
============ ===========================================================

An update read in even cycle t has its macro word registered in t + 1. In
t + 2 the bank selects the newest copy of the word and adds the low 16 bits
of the byte count. In t + 3 it adds the carry into bytes 39:16 and the packet
into the packet count, and loads the result into a forwarding register at
the end of the cycle. The result is ready in t + 4, so the first odd cycle
that can write it is t + 5.

The add was split because the select and the full 40-bit add in one cycle
missed the 853 ps period at SS by 75 ps in a unit-level analysis with ideal
clocks and no wires. Split over two cycles, the loop has 199 ps of slack. The
loop from a result to the select of the next update of the same word is now
two cycles long, which is the spacing of the read slots, so back-to-back
packets of one subscriber at cycles 0 and 2 need no stall.

A read misses the macro writes of the two results before it. The bank
therefore keeps two forwarding registers, the newest result and the one
before it, each with its word index. The update read in t + 2 takes the
result of t from the newest register, and the update read in t + 4 takes it
from the older one when another result has followed it. A read in t + 6
finds it in the macro. The newest matching copy wins over the older one,
and both win over the macro word.
Forwarding applies to updates and register reads alike, and always to the
whole 128-bit word, because the macro has no write mask. A register read
result is registered once more in the bank before the unit's output
register, which moves its path from 214 ps to 561 ps of unit-level slack
and adds one cycle to a register read.

Both banks read on the same even cycles. The updates wait in one queue of
four entries, which issues one update per slot to the bank of its
subscriber. A register read takes the next slot of its bank. It shares the
slot with the head of the queue when the two go to different banks, and
otherwise displaces it, so the update stays in the queue. A register read
waits while three or more updates are queued, because the update that it
displaces and two updates arriving in consecutive cycles must still fit
before the next slot. Waiting only for a full queue lets the queue overflow.

A register read returns every update whose read slot came before its own and
none after. Without a wait it takes 6 or 7 core cycles from ``rec_rd_req``
to ``rec_rd_ack``, depending on the parity of the request cycle. The queue
issues one update every two cycles, so counted
packets at exactly one every two cycles keep it at its level, and a queue of
three then keeps a register read waiting for as long as that traffic lasts.
The line carries at most one G-PDU every 2.2 cycles (section 7.1), at which
the queue drains and the read proceeds. A burst at one counted packet every
two cycles, which is above the line rate, delays a read for the length of
the burst.

4.5 Sweep
---------

After a core reset, u_teid and u_record write zero to every word of their two
macros in parallel, which takes 256 core cycles (218.5 ns in R400 and 436.9 ns
in R200). ``sweep_done`` is the AND of ``teid_sweep_done`` and
``rec_sweep_done``. Until it is set, no port accepts a transfer and core
register accesses wait.

4.6 Macro port bandwidth
------------------------

The demand on each macro port at the highest traffic the line can offer is
compared below with what the port gives.

=============== ====================== =========================================================
Macros          Port gives             Worst demand
=============== ====================== =========================================================
Buffer (4)      1 access per cycle     Store plus replay read, 1 beat per stored beat each, 0.83 at the 130-byte mix of section 7.2
Buckets (2)     1 access per cycle     Lookups 0.5, and 2 accesses per event (one read of both, one write) in the other cycles
Records (2)     0.5 read, 0.5 write    Updates at most 0.5 per cycle in all, so one bank can take every update
=============== ====================== =========================================================

The update engine has at least every second cycle of the bucket macros, which
allows one event every four cycles at full lookup load. The event rate is set
by the sequencer's own latency, and ``cp_ready`` paces the control plane.

At the packet rate of the line (one packet every 2.2 cycles, section 7.1)
the queue still has one free slot every 22 cycles, while register reads of
records come at most once per register access, which takes several
``reg_clk`` cycles. The queue therefore drains between register reads.


5 Clocks and modes
==================

5.1 Clocks
----------

The SDC clocks are defined on the ports of the same name, as listed below. No
generated clock is created on the switch output.

========= ============ ============ =========================================
Clock     Frequency    Period (ns)  Reaches
========= ============ ============ =========================================
pll_a     1.171875 GHz 0.853333     Core tree in R400, its own leg in every mode
pll_b     585.9375 MHz 1.706667     Core tree in R200, its own leg in every mode
cp_clk    500 MHz      2.0          Write half of the event FIFO
reg_clk   100 MHz      10.0         Reg half of u_regs
scan_clk  100 MHz      10.0         Every scan flop in shift
========= ============ ============ =========================================

The setup uncertainty is 3% of the period (25.6 ps for pll_a, 51.2 ps for
pll_b, 60 ps for cp_clk and 300 ps for reg_clk and scan_clk), and the hold
uncertainty is 10 ps. The MAC and analytics neighbours run on the same PLL
output as the core, so the wide buses have no crossing.

5.2 Rate switch
---------------

``core_clk`` is ``scan_mode ? scan_clk : switch_out``, where ``switch_out`` is
``pll_a_clk`` gated by enable ``en_a`` ORed with ``pll_b_clk`` gated by
``en_b``. The select is synchronized into each PLL's domain by two flops on
that PLL's clock. A leg is turned off on its own clock, and the other leg is
enabled only after it has seen the first leg's enable off through two flops of
its own. The ICG latches change the enable only while their clock is low, so
the last pulse of the old leg and the first pulse of the new leg are whole.
``core_clk`` stays low in between, and no pulse is shorter than half a pll_a
period (427 ps). The gap lasts two to three cycles of each PLL, at most about
8 ns.

The switch's flops and the select are reset asynchronously to the pll_a leg
(``en_a`` = 1, ``en_b`` = 0) only by the power-on reset, when ``core_rst_n``
and ``reg_rst_n`` are low together. Both PLLs must run then. Because the
forced change does not wait for either clock, a pulse of any width can appear
on ``core_clk`` at that moment. Every flop is in reset then, and the reset
that follows gives more than 100 clean pll_a edges.

The ICGs, the OR and the scan mux are SLVT cells placed at the south end of
the central gap next to the clock pins, with equal legs (section 9.6).

5.3 Scan
--------

The three trees each have a scan mux at the root: ``core_clk`` after the rate
switch, ``cp_clk_t = scan_mode ? scan_clk : cp_clk`` and ``reg_clk_t =
scan_mode ? scan_clk : reg_clk``. Sixteen chains run from ``scan_in[15:0]`` to
``scan_out[15:0]``. They are stitched in the layout, and ``scan_out`` is tied
to 0 in the RTL. A chain never mixes flops of two trees. Synchronizers, reset
synchronizers and the switch's own flops are not scanned. The chains are
ordered by placement, because hold at the fast corner in shift rests on the
same core tree. In R400 and R200 a chain's ``scan_in`` and ``scan_out`` are
budgeted against the clock that its tree carries in that mode (40% of its
period), which the SDC finds by walking from the port to the chain's first or
last flop; in shift every port is timed against ``scan_clk``. A chain holds
one sixteenth of the scan flops, about 2,600
with the 42,000 flops of the first synthesis at 8 contexts, and one load
then takes about 26 us at 100 MHz.

5.4 Modes
---------

The three SDC modes share one database and one clock tree. Each mode blocks
the unused leg by case analysis on that leg's enable, and no mode sets an ICG
enable to 1, so the clock-gating check of the leg in use stays timed. The
modes are set as follows.

====== ================================================= ==========
Mode   Case analysis                                     Core clock
====== ================================================= ==========
R400   scan_mode = 0, scan_en = 0, en_b = 0              pll_a
R200   scan_mode = 0, scan_en = 0, en_a = 0              pll_b
shift  scan_mode = 1, scan_en = 1                        scan_clk
====== ================================================= ==========

5.5 Rate-switch sequence
------------------------

A write of RATE_SEL reaches the core half of u_regs as a level. When the
requested leg differs from ``rate_sel``, the core half raises ``rate_hold``,
which is also ``replay_block``. u_ingress lets an open packet finish and then
keeps ``s_axis_tready`` at 0, and no new replay starts. When u_ingress,
u_parser, u_aligner, u_reasm, u_teid and u_egress have reported empty
(``pipe_busy`` = 0) for 16 consecutive cycles with the hold up, u_regs changes
``rate_sel`` and u_clkctl switches. The 16 cycles cover the beats accepted
while ready was falling. The update engine need not be idle, because a
stopped ``core_clk`` only pauses it.

The hold stays until software writes RESUME after the neighbours have
switched. A RESUME is ignored while the requested leg still differs from
``rate_sel``. The hold survives a core reset and is cleared only by the
power-on reset, because the neighbours may still run at the old rate. Stored
fragments keep their contexts through the switch, and a context that times
out meanwhile is replayed after RESUME. The order of the steps as seen from
the ports and registers is given in the interface specification, section 8.


6 Resets
========

6.1 Structure
-------------

The three reset inputs are asynchronous and active low. Each is synchronized
into its domain by ``gfr_rst_sync`` (asynchronous assertion, release after two
edges of the domain's clock). Functional flops use a synchronous, active-high
reset, because no ASAP7 scan flop has an asynchronous one. Only the reset
synchronizers and the switch's own flops are reset asynchronously.

A synchronizer output asserts between clock edges, so it reaches its loads on
either side of an edge, as the arrival differs from flop to flop. That is
harmless only where the output feeds nothing but the synchronous reset of the
flops that it clears, since those are cleared at the next edge in any case.
An output that also reaches logic into flops it does not clear, or a port's
ready or valid, is registered once more on its own clock first, so that all
of that logic sees the reset from one edge on.

u_clkctl produces the resets in the following table.

============= ========== ======================================================
Output        Domain     Asserted by
============= ========== ======================================================
core_rst      core       core_rst_n
core_por      core       core_rst_n and reg_rst_n low together (power-on)
cp_rst        cp_clk_t   cp_rst_n
reg_rst       reg_clk_t  reg_rst_n
cp_rst_core   core       cp_rst_n, registered once more
core_rst_cp   cp_clk_t   core_rst_n
reg_rst_core  core       reg_rst_n
core_rst_reg  reg_clk_t  core_rst_n, registered once more
reg_por       reg_clk_t  core_rst_n and reg_rst_n low together (power-on), clears RATE_SEL only
core_rst_port core       core_rst_n, registered once more, for ``s_axis_tready`` and ``m_axis_tvalid``
core_rst_unit core       core_rst one cycle later, one copy per unit (9 bits)
core_por_unit core       core_por one cycle later
============= ========== ======================================================

The units do not take ``core_rst`` and ``core_por`` directly. u_clkctl
registers one copy of ``core_rst`` for each of the nine core units and one
copy of ``core_por``, so every unit's reset asserts and releases one core
cycle after the synchronizer. The copies are carried at the top level on
``core_rst[8:0]`` in the order ingress, parser, aligner, reasm, teid,
update, egress, record and regs, while the synchronizer outputs of the same
names stay unconnected. Each copy is placed with its unit and starts
that unit's reset tree, so the synchronizer drives only the nine copies
instead of reset trees that span the die. Every copy and every reset
synchronizer is an always block with a keep attribute, because synthesis
otherwise merges equal flops back into one, which would put the port copy
behind a shared reset tree.

A reset on either side of a crossing resets both halves of it. The core half
of the event FIFO is reset by ``core_rst`` or ``cp_rst_core``, and its cp half
by ``cp_rst`` or ``core_rst_cp``. The core half of the register handshake is
reset by ``core_rst`` or ``reg_rst_core``, and its reg half by ``reg_rst`` or
``core_rst_reg``. The port behind a crossing stays not-ready until both halves
are out of reset.

6.2 What each reset clears
--------------------------

A reset of one domain alone leaves the rate unchanged, so the core clock keeps
running on its leg during a core reset. What each reset clears and keeps is
listed below.

================ =================================================== ==================================================
Reset            Clears                                              Keeps
================ =================================================== ==================================================
core_rst_n       All core state: pipeline, contexts and stored       rate_sel, the switch, in_pkt, out_pkt, the rate
                 fragments (dropped, not replayed), stash, both      hold, the reg-domain registers
                 table macros (swept), counters, TIMEOUT, the
                 holding register, both halves of both crossings
cp_rst_n         Both halves of the event FIFO (events still in it   TEID table, stash, the sequencer and the event
                 are lost)                                           it has popped, all other core state
reg_rst_n        The handshake state of both halves (a core access   Core registers, counters, records, the rate,
                 in progress is issued again after the reset)        RATE_SEL
Power-on         Everything above, the switch (to pll_a),
                 rate_sel, RATE_SEL, in_pkt, out_pkt, the rate hold
================ =================================================== ==================================================

6.3 Minimum length
------------------

Every reset, alone or with others, must be held for at least 100 ns with all
clocks running. The length must cover three things.

The synchronous reset of a domain needs at least one edge of its clock while
asserted. In 100 ns pll_a gives 117 edges, pll_b 58, cp_clk 50 and reg_clk
10. A core reset that begins during a rate switch loses at most the 8 ns gap
of section 5.2.

The pipelines need two edges, one to load the unit's reset copy and one for
the unit's own flops. Every valid flag and state flop is reset in parallel,
and datapath flops without reset are qualified by those flags.

The crossings need the longest time. Each half resets at its first edge, and
then the 2-flop synchronizers in the other half must flush the reset value of
the sending half before that half leaves reset. The slowest case is a
handshake toggle that flushes into the reg domain, which takes one core
period for the sending half to reset plus three ``reg_clk`` periods for two
edges and the phase, about 32 ns. The receiving half is in reset meanwhile,
because its crossing reset was asserted asynchronously together with the
sending half. A reset of 100 ns covers this three times over. The power-on
reset also needs both PLLs running, because the switch is forced to pll_a
(section 5.2).

6.4 After a reset
-----------------

The core sweeps its table macros for 256 cycles after the unit copies of
``core_rst`` are released (section 4.5). Until the sweep ends,
``s_axis_tready`` and ``cp_ready`` are 0 and core register accesses wait.
ID and RATE_SEL answer throughout a core reset.

Ready and valid change only at clock edges, so the block and each neighbour
see every transfer alike. ``s_axis_tready`` is its ready flop ANDed with the
inverse of ``core_rst_port``, a registered copy with a small load, so it is
0 from the second core edge after ``core_rst_n`` falls. A beat transferred
at the first edge reaches the port registers while the unit's own reset copy
is set, so it is dropped, and ``in_pkt`` follows it as for any beat.
``cp_ready`` is the event FIFO's ``wr_ready`` flop, which ``cp_rst`` and
``core_rst_cp`` clear at the first ``cp_clk`` edge. An event written at that
edge is lost with the FIFO's contents, because the core half is reset before
the write pointer can reach it.

u_egress clears ``m_axis_tvalid`` with ``core_rst_port`` or its own copy,
which both assert at the first core edge, so the port registers load no beat
from the second edge on. ``out_pkt`` follows exactly the beats that are
loaded, so a packet whose last beat was loaded at the first edge is closed,
and one that is still open is closed by the TRUNCATED beat below.

After a core reset in the middle of a packet, the input discards the rest of
the packet up to its ``tlast`` and the output closes its open packet with a
TRUNCATED beat, because ``in_pkt`` and ``out_pkt`` are reset only on power-on.
The TRUNCATED beat leaves in the second cycle after the egress copy of the
reset is released, which is five or six core cycles after ``core_rst_n``
rises, and the discard starts when the sweep ends, with ready held at 1.
Without this, the tail of a packet would be taken for a new packet and the
analytics neighbour would see a packet without an end.


7 Throughput
============

7.1 Packet and beat rate
------------------------

Frame lengths are counted without the FCS, which the MAC removes. On the wire
each frame also takes 4 bytes of FCS, 8 bytes of preamble and 12 bytes of
inter-frame gap. The smallest G-PDU is 70 bytes (Ethernet 14, IPv4 20, UDP 8,
GTP-U 8 and an inner IPv4 header of 20), which is 94 bytes or 752 bits on the
wire. At 400 Gb/s that is 531.9 million packets per second, one every 2.20
core cycles in R400. One packet every two cycles gives 585.9 million packets
per second, 10% more. In R200 both rates are halved.

The following table gives the rates of single frame sizes at full 400GbE line
rate.

========== ============ ============== =============== ================
Frame (B)  Beats        Mpackets/s     Cycles/packet   Beats/cycle
========== ============ ============== =============== ================
60         1            595.2          1.97            0.51
65         2            561.8          2.09            0.96
70         2            531.9          2.20            0.91
130        3            324.7          3.61            0.83
1514       24           32.5           36.0            0.67
========== ============ ============== =============== ================

The beat rate is highest at 65 bytes (0.96 beats per cycle), so one beat per
cycle covers every frame size. Back-to-back minimum Ethernet frames (60 bytes)
exceed one packet every two cycles by 1.6%. They are not GTP-U, and the
ingress lowers ``s_axis_tready`` while such a run lasts. The bench measures
the sustained beat and packet rates in the workload run (test=workload). The
measured figure is given in the README.

7.2 Reassembly rate
-------------------

Stored fragments leave the main stream at the store point and come back only
as replay below it, so each fragment beat crosses the merge at most once. The
buffer takes a write for each stored beat and a read for each replayed beat.
Stores and replays together need at most one access per cycle, so stored
beats may fill at most half of the cycles. That allows at least 208.6 Gb/s of
fragments at any frame size (the worst is 65 bytes, two beats each), 240.6
Gb/s of 130-byte fragments and 300.4 Gb/s of 1,514-byte fragments. This
bound is needed but it is not enough, because a replayed packet leaves the
merge whole and the buffer has a single port. Half line rate is sustained
only for the datagram sizes given below.

The following table gives the beats per core cycle in R400 for two mixes. In
each, half the line carries outer fragments of one size, two per datagram,
and the other half 70-byte G-PDUs, whose inner packet is 20 bytes and takes
one beat after the aligner. The old arrangement, with the replay entering at
the ingress, is shown for comparison.

=============================== =============== ===============
Point                           1,514-byte mix  130-byte mix
=============================== =============== ===============
Ingress (all frames)            0.79            0.87
Store point (after aligner)     0.56            0.64
Buffer (store and replay)       0.67            0.83
Merge point (G-PDUs and replay) 0.55            0.44
Packets per cycle at ingress    0.24            0.37
Merge with replay at ingress    1.12            1.28
=============================== =============== ===============

Each point in the table is below one beat per cycle, but the loads do not
simply share the cycles, because packets that are not stored wait behind a
replayed packet at the merge. In the 1,514-byte mix a datagram of n pieces
arrives every 72.1 n core cycles. The head spends 24 n cycles on the
fragments and about 32.7 n on the G-PDUs between them, which leaves about
15.4 n cycles of slack. The reassembled packet has 1,480 n - 16 bytes, which
is 46 beats for two pieces and 70 for three. If the head were held for the
whole replay, two pieces would need 48 + 66 + 46 = 160 of the 144 cycles.

The output queue of depth D removes most of the replay term. A replayed
packet gets the merge while a fragment is being stored, so its first D beats
come from the queue while the head still takes fragments. The four buffer
macros share one port, and a store uses it in every cycle of a fragment, so
the other L - D beats of a packet of L beats are read after the store while
packets that are not stored wait. The read pipeline and the hand-back of the
merge add about 6 cycles. For D up to the 24 beats of a stored piece, the
head therefore stalls for about

  L - D + 6

cycles per datagram, which must stay below the slack. The terms for D = 24
are given in the following table.

====== ============== ============= ========== ============ ==============
Pieces Period         Slack         L (beats)  Stall        Result
       (cycles)       (cycles)                 (cycles)
====== ============== ============= ========== ============ ==============
2      144            30.7          46         28           Bounded
3      216            46.1          70         52           Grows
====== ============== ============= ========== ============ ==============

The stall grows by about 23 cycles for each full-size piece and the slack by
about 15, so no datagram of more than two 1,514-byte pieces is sustained at
half line rate. Neither a deeper queue nor a second buffer bank, which would
let the replay read during stores, removes the limit. A queue of 30 beats or
more, or a second bank, does not run empty at the end of the store, which
saves the 6 cycles of the read pipeline. The reassembled packet still owns
the merge for its whole length, and in that time the head can only store the
one piece that arrives before the next G-PDU or wait for the wire. The stall
and the idle cycles of the head therefore come to at least L - 24 cycles per
datagram at any depth, and the slack must cover them. That is 46 cycles
against 46.1 for three pieces, 69 against 61.5 for four and 161 against 123
for eight. Three pieces stay bounded only while the replay takes the merge at
the start of the idle cycles ahead of a store. A deeper queue also moves the
point at which the replay asks for the merge (D - 4 beats, or the whole
packet once D is at least L), so the result does not improve steadily with
depth, as the runs at other depths below show. Only room below the store
point for packets that are not stored can shorten the stall.

In the 130-byte mix a datagram of two pieces arrives every 14.4 cycles, and
its reassembled packet (176 bytes, 3 beats) is queued whole, so the buffer
port does not limit it. The replay engine must take a context every 14.4
cycles. With the set-up overlapped on a copy of the context it comes close
to that rate but stays below it. The backlog grows slowly, as measured
below, and a trial with a faster head ran out of contexts and passed
fragments with FRAG_PASS. The take rate of the replay engine is therefore
the limit of this mix.

The top-level testbench offers the mixes at half the 400GbE wire rate, with
70-byte G-PDUs in the rest, and fails when the MAC would have to hold more
than 64 beats. The offered rate at ``s_axis`` is 0.787 beats per cycle with
1,514-byte fragments and 0.87 with 130-byte fragments. The sustained test
(``tests/sustained``, run by ``tests/run_unit.sh``) runs each case in two
segments, a short one and a long one. test=frag runs the short segments of
the two-piece cases and gives the same figures. The following table gives
the measured figures in R400.

============================ =========== ================ ============== =========================
Case                         Datagrams   ``s_axis``       MAC backlog    Result
                                         (beats/cycle)    peak (beats)
============================ =========== ================ ============== =========================
2 outer pieces of 1,514 B    12 and 48   0.787 and 0.787  37 and 37      Bounded, passes
2 inner pieces of 1,514 B    12 and 48   0.787 and 0.788  36 and 37      Bounded, passes
3 outer pieces of 1,514 B    12 and 48   0.766 and 0.763  79 and 240     Grows 4.5 beats a datagram
2 outer pieces of 130 B      24 and 480  0.856 and 0.852  7 and 91       Grows 0.19 beats a datagram
============================ =========== ================ ============== =========================

Before the output queue the short segments of the three two-piece cases took
0.654, 0.510 and 0.657 beats per cycle and needed 203, 92 and 199 beats of
backlog. The depth was chosen by running test=frag at three depths, before
the hold after a stored piece of two or more beats was removed (section
2.2). The peak backlog in the two 1,514-byte mixes (outer and inner) is given
below.

======= =============== ==================================
Depth   Backlog (beats) Result
======= =============== ==================================
16      76 and 71       Fails the 64-beat limit
20      60 and 47       Passes with 4 beats to spare
24      37 and 36       Passes, chosen
======= =============== ==================================

The three-piece case of the sustained test was also run at other depths, with
the depth changed in a copy of the RTL, and in a longer form of 4 and 148
datagrams. The stall is counted late in the 48-datagram segment, in cycles
per datagram in which the replay owns the merge and a beat waits at the
reassembler input. The following table gives the results.

======= ============== ================ ================ ==================
Depth   Stall          Backlog, 12 and  Backlog, 4 and   Result
        (cycles)       48 (beats)       148 (beats)
======= ============== ================ ================ ==================
24      52             79 and 240       47 and 686       Grows
28      48             60 and 127       47 and 318       Grows
30      46             49 and 69        46 and 129       Grows
32      44             46 and 46        46 and 46        Bounded
40      30             35 and 36        35 and 36        Bounded
48      46 to 48       46 and 80        37 and 175       Grows
72      41 to 46       48 and 54        46 and 519       Grows over 148
96      39 to 46       48 and 91        46 and 699       Grows
======= ============== ================ ================ ==================

At depth 40 the replay takes the merge about 17 cycles ahead of the store,
while the head waits for the wire, and the stall falls to 30 cycles. At 48
the queue reaches its request point only as the store starts, so no idle
cycle falls inside the ownership. At 72 and 96 the packet is queued whole
before it asks, a replay at times waits through a whole datagram, and the
next one then takes the merge by the hold after 15 cycles. Cases of four
pieces (93 beats, 12 and 48 datagrams) stalled the head 69 to 72 cycles per
datagram at depths of 32 to 96, and cases of eight pieces (185 beats, 4 and
16 datagrams) 161 or 162 cycles at depths of 72 and 192. The MAC backlog
peaked at 300 beats or more in every one of these runs. At depths of 72 and
more the last datagram of a segment can leave after the 64 quiet cycles that
end the segment, so some of these runs also report it missing, although every
packet was matched by the end of the run.

Every rule above is counted in core cycles, and the core clock runs at 1.5
times the beat rate of the line in both modes, so the figures apply in R200.
R200 was not run with this traffic.

The following limits of the reassembly rate are open. The first two stand
as listed misses in ``signoff/pending``.

=============================== ======================================== ============================== ================================
Limit                           Case                                     Figure                         Listed miss or test
=============================== ======================================== ============================== ================================
Single buffer port              Outer datagrams of three or more         79 beats after 12 datagrams,   ``reassembly_sustained_3x1514``
                                1,514-byte pieces                        240 after 48
Replay engine take rate         Two outer pieces of 130 bytes            91 beats after 480 datagrams   ``reassembly_sustained_2x130``
Completed datagrams waiting     Eight datagrams of two 1,514-byte        78 beats, bounded              No repository test
                                pieces, interleaved
Contexts                        Eight datagrams of two 130-byte pieces,  Fragments pass with FRAG_PASS  No repository test
                                interleaved
=============================== ======================================== ============================== ================================

A 1,514-byte piece takes 12 chunks, so the buffer holds 10 such pieces, about
615 ns of fragment traffic at 200 Gb/s. A 130-byte piece takes 2 chunks, and
64 fit. Within the limits above, the mixes are reassembled in full as long as
the pieces of a datagram arrive within that time and no more than
``REASM_CONTEXTS`` datagrams are open. The reassembly rate of the 1,514-byte
outer mix in test=frag is given in the README.

7.3 Control-plane visibility
----------------------------

An event that finds the FIFO empty and the engine idle is popped once its
write pointer has crossed the synchronizer, and is seen by every lookup whose
compare stage is 7 or more core cycles after the pop (section 4.3). From its
acceptance on ``cp_clk`` to the first compare that sees it, such an event
takes about 17 core cycles in R200, E = 29 ns. In R400 it takes no longer,
because only the part in the core domain changes, and it gets shorter. Each
event queued ahead of it adds up to 7 core cycles, and a move step of the
stash relocation in progress up to 7 more.

A G-PDU needs 17 core cycles from its ``s_axis`` transfer to its compare
stage, 14 to the input of u_teid and 3 more to its compare (section 2.4). With
T the core period and N the number of events accepted before the event and not
yet applied, the event is seen by a G-PDU that starts D after it when

  D + 17 T >= E + (7 + 14 N) T.

With D = 30 ns + 14 N T this needs 30 ns >= E - 10 T, which leaves 12 ns in
R200 and 20 ns in R400. The interface specification, section 6.3, gives this
as the rule for the bench. A G-PDU that starts earlier may see the table
before or after the event.

7.4 Record reads during traffic
-------------------------------

An update reaches its read slot within five slots (10 cycles) of
``rec_upd``, because at most three updates are ahead of it and a register read
displaces at most one of its slots. It is forwarded to any later read from
its own read slot on. The register read reaches its read slot after the
request has crossed from the reg domain, which takes at least two
``reg_clk`` cycles after ``reg_req`` rises. A packet
whose ``tlast`` left the output 50 ns (29 cycles in R200) before ``reg_req``
rose is therefore always included. The egress sends an update only after the
``tlast`` of its packet has left, and the read data crosses back to the reg
domain before ``reg_ack`` rises, so a packet whose ``tlast`` leaves after
``reg_ack`` rises is never included. The rule for the bench is given in the
interface specification, section 10.


8 Timing budgets
================

8.1 Port budgets
----------------

Each interface is given a share of its clock's period for the delay outside
the block. The budgets count from the mean clock arrival at the block's
registers, because the neighbours' trees are matched to the same insertion
delay. The time left for the block's own path is the period less the external
delay and the setup uncertainty, as given in the following table.

========= ===== ============== ======== ========== ============ ===========
Interface Edge  Clock          Budget   External   Uncertainty  Left (ps)
========= ===== ============== ======== ========== ============ ===========
s_axis    west  pll_a, R400    40%      341.3      25.6         486.4
s_axis    west  pll_b, R200    40%      682.7      51.2         972.8
m_axis    east  pll_a, R400    45%      384.0      25.6         443.7
m_axis    east  pll_b, R200    45%      768.0      51.2         887.5
cp        north cp_clk         50%      1000.0     60.0         940.0
reg       north reg_clk        55%      5500.0     300.0        4200.0
all       all   scan_clk shift 40%      4000.0     300.0        5700.0
========= ===== ============== ======== ========== ============ ===========

At R400 the MAC inputs leave 486 ps for the first stage (853.3 - 341.3 - 25.6)
and the analytics outputs leave 444 ps after the clock. Both edges are
therefore registered at the port, with no logic between a pin and its first or
last flop. The neighbours are modelled by a BUFx4_ASAP7_75t_L driver and a
5 fF load on every port.

8.2 Clock insertion delay
-------------------------

The core tree must reach every flop and macro within 350 ps of the clock pin,
through the switch and the scan mux, in both rate modes, with at most 80 ps of
skew. The 350 ps are divided as follows.

================================================= ===========
Part                                              Delay (ps)
================================================= ===========
Rate switch and scan mux (ICG, OR, AO22, SLVT)    75
Tree from the root to the sinks                   240
Late derate, 5% of the total                      17
Margin                                            18
Total                                             350
================================================= ===========

The design review (DR-6) estimated the three switch cells at 81 ps in SLVT at
SS, 6 ps above their share, which would leave a margin of 12 ps. The clock
trees on the placed database do not confirm the split. At SS in R400 the
late arrival at the tree root (the scan mux output) is 212 ps, because the
port wiring to the switch and the leg's gate, the OR and the mux take more
than the three cells alone. The tree below the root then needs about 330 ps
to reach 41,000 flops and eight macros, and the latest flop stands at about
542 ps after repair. The corrected split, as measured, is as follows.

================================================= =========== ===========
Part                                              Budget (ps) Measured (ps)
================================================= =========== ===========
Clock pin to the tree root, switch and scan mux   75          212
Tree from the root to the latest sink             240         about 330
Total, with the 5% late derate                    350         542
================================================= =========== ===========

The 350 ps limit is therefore missed (542 ps by the clock-tree check after repair) and stands as an open
item. Meeting it needs the switch placed beside the clock pins and a
shallower register tree, not an RTL change. The final layout is reported per
mode at SS and FF by the project's clock-tree check, and the measured figure
is given in the README.

The clock-tree trials of run clock_probe found why the root arrives so
late: the legs' clock gates and the OR were placed next to their enable
flops, 166 um north of the pins, and the tree builder moved each scan mux
to the middle of the tree it drives. Placement now legalizes and fixes
these cells on the two rows under the clock pins, as section 9.6 asks, and
the root arrival at SS falls to about 107 ps. The tree below the root still
takes about 380 ps to its latest flop, so the split of this section is not
met by the tree either, and the 350 ps limit stays open. On the routed
layout of run route_reflow the root arrives at 92.6 ps and the latest sink
at 483.7 ps at SS in R400, with 114.9 ps of skew.

The drawn tree of section 9.6 (run tree_drawn2, placed database of
reflow_clock) brings the root to 80.1 ps with the port buffer, and the
latest sink to 466.7 ps at SS with 71.5 ps of skew, against 487.6 ps and
94.1 ps for the builder's tree on the same placement. Skew is then within
its limit at SS and FF, and insertion at FF (346.1 ps). At SS the tree
below the root has nine node levels and a leaf driver, and the 125 um trunk
and the first levels take most of their time in wire. Routed (run
reflow_tree) the tree reads 503.3 ps and 112.8 ps of skew at SS, because
its latest sinks, in the sparse regions of the macro row, come 88 ps after
its mean of 415.1 ps. The 350 ps limit and the skew limit stay open.

The final layout is that of run release_2, ``make signoff`` from a clean
checkout of commit 275c861 (runs/release_2.rst), whose ECO rounds repair
the clock on the route and route the block again from the guides. ``scripts/check_clock`` on it, with the
sign-off parasitics of the same run, gives the following figures in ps.
Insertion is the latest core sink (flop or macro) from the clock pin
through the switch and the scan mux, skew is the spread over the core
sinks, and the root is the arrival at the output of the core scan mux.
Release 1.0's final layout (run release_1), without the ECO's clock
repair, read 507.7 ps of insertion and 118.1 ps of skew at SS in R400.

====== ====== ========= ====== ====== ====== ========= ======== =========
Mode   Corner Insertion Mean   Skew   Root   SRAM mean cp mean  reg mean
====== ====== ========= ====== ====== ====== ========= ======== =========
R400   SS     494.0     418.1  102.1  79.8   432.8     392.4    392.1
R400   FF     374.4     304.2  88.0   49.6   316.3     261.3    259.2
R200   SS     492.6     416.7  102.1  78.3   431.4     392.4    392.1
R200   FF     373.3     303.0  88.0   48.4   315.2     261.3    259.2
shift  SS     494.5     418.7  102.1  80.3   433.3     391.0    391.0
shift  FF     373.3     303.0  88.0   48.4   315.2     260.1    258.2
====== ====== ========= ====== ====== ====== ========= ======== =========

In every mode the SRAMs are clocked about 15 ps (SS) after the mean flop,
and the cp and reg trees 24 to 28 ps (SS) and 42 to 45 ps (FF) before it.

8.3 Paths inside the core period
--------------------------------

At 853 ps and the SS corner a stage holds about 12 to 14 levels of simple LVT
gates, or a 40-bit add and a 2:1 select. The following paths are arranged to
fit.

* The record loop is split over two cycles (section 4.4). The first holds
  the three-way select of the macro word and the two forwarding registers
  with a 16-bit add, and the second the 24-bit carry and packet adds.
* The TEID compare (six 24-bit and sixteen 32-bit equalities and a one-hot
  select) and the hazard compare on each way's bucket index take their own
  stages.
* The shift selects of the aligner and the replay engine fan out to 512 bits,
  so they are registered and replicated for each 64-bit lane.
* ``head_hold`` is a register that drives the stage clock-gate enables.

LVT is the main threshold flavour, and SLVT is limited to 32% of the
instances.


9 Floorplan
===========

9.1 Outline
-----------

The outline follows from the area estimate at a starting utilization of 54%
and an aspect ratio of 1.3:1, with the short edges west and east. The scan
flop is SDFHx1 at 0.3645 um2, and the other cells average about 0.095 um2.
The estimate is as follows.

======================== ============ ============
Item                     Count        Area (um2)
======================== ============ ============
Flops (scan)             10,000       3,700
Other standard cells     40,000       3,800
Macros                   8            11,236
Core at 54%                           34,700
======================== ============ ============

This gives a core of 212.4 x 163.4 um. The die adds a margin of 2.16 um on
every side. The floorplan script derives the outline from the synthesized
cell area in the same way.

The outline is frozen with the RTL (section 9.7). It was derived from the
frozen netlist as follows, and the floorplan script now holds it as fixed
values.

================================= ==================
Item                              Value
================================= ==================
Standard cells, scan flops in     24,942 um2
Macros                            11,236 um2
Core at 54%                       66,996 um2
Core width, sqrt(area x 1.3)      295.110 um (5,465 sites)
Core height, area / width         227.070 um (841 rows)
Core as built                     67,011 um2
Die, 2.16 um margin on each side  299.430 x 231.390 um
Die area                          69,285 um2
================================= ==================

The width is rounded to the 0.054 um site and the height to the 0.270 um
row, which gives 1.300:1 with the short edges west and east. The floorplan
check holds every later netlist to a starting utilization of 54% within one
point on this outline.

The first estimate was about three times low, mainly because of the
full-width pipeline registers, the per-lane select copies and the
reassembler's 24-beat replay queue. The planned size is therefore
corrected to 160,000 cells (157,254 synthesized in run reflow_tree), the
size limit is 1.5 times that, and the die area of 69,285 um2 is a goal of
the limits (69,280 to 69,290 um2).

The instance count is the number of standard-cell instances in the
synthesized netlist (the ORFS ``1_synth`` netlist, every cell including
buffers, tie cells and clock gates, without the macros). The design exceeds
the estimate of 50,000 by a wide margin. The first synthesis of the complete
RTL with 16 contexts and the 24-beat replay queue gave about 183,000 cells
(46,900 flops), and the same RTL with 8 contexts gave 160,309 cells (42,142
flops). Most of the difference lies in two places:

* About 25 pipeline stages carry a 512-bit beat with its side bits, about
  580 flops each. The ingress has 4, the parser 6, the aligner 4 and the TEID
  delay line 4, and the reassembler store stage, merge skid, replay read
  pipeline and the egress add the rest.
* The replay output queue holds 24 beats, which is 12,288 flops of data
  and a 24-to-1 read multiplexer on 512 bits.

``REASM_CONTEXTS`` is therefore set to 8, the lowest accepted value and the
one nearest the estimate. The context table and the replay were then
reduced at 8 contexts without a change of behaviour, as follows. The context
fields for the merge are held once per context beside the beat queue, a
queued beat carries a 6-bit byte count instead of its keep mask, the context
key shrank from 121 to 89 bits, and the piece table loads a whole row under
one enable. These changes took the reassembler from 25,587 to 23,770 flops.
The size as built is given in the README.

9.2 Macro row
-------------

The macros stand in one row along the south edge, in data-flow order from
west to east. Each pair faces its pins into a common channel (MY then R0), and
the backs of neighbouring pairs abut. A channel must be at least 14 um wide,
because narrower rows beside a macro get no tap cells. The row needs
8 x 16.72 + 4 x 15 + 14 = 207.8 um, and the central gap takes whatever width
is left over. For the estimated core the positions are as follows.

============== ====== ============= ======================================
Macro          Orient x (um, core)  Beside it to the east
============== ====== ============= ======================================
u_buf0         MY     0.00          Channel, 15 um
u_buf1         R0     31.72
u_buf2         MY     48.44         Channel, 15 um
u_buf3         R0     80.16         Central gap, 18.64 um
u_bucket0      MY     115.52        Channel, 15 um
u_bucket1      R0     147.24
u_bank0        MY     163.96        Channel, 15 um
u_bank1        R0     195.68
============== ====== ============= ======================================

A channel of 15 um gives about 960 vertical tracks on M3, M5 and M7 for the
534 signal pins of a pair. If the frozen core is narrower than 207.8 um, the
central gap falls to 14 um and the channels share the rest, down to 14 um at a
row of 203.8 um. Below that the row sets the width and the utilization falls
under 54%. With 54% this happens when the standard cells take less than about
6,000 um2.

9.3 Logic placement
-------------------

The logic fills the band above the macros, 79.4 um high, with the datapath
running west to east. The ingress and the parser sit at the west edge, the
aligner and the reassembler above the fragment buffer, the lookup and the
update engine in the middle under the control-plane pins, the record updater
above its macros, and the egress at the east edge. The record read-modify-write
logic sits in its macros' pin channel. A keep-out of 1.08 um surrounds every
macro.

9.4 Pins
--------

The pins are grouped by interface and edge, as follows.

========================== ======= ===== ============= =====================
Group                      Edge    Pins  Layers        Region
========================== ======= ===== ============= =====================
``s_axis_*``               west    580   M4, M6        Beside the logic band
``m_axis_*``               east    642   M4, M6        Beside the logic band
``cp_*``, ``reg_*``        north   213   M5            Middle 40% of the edge
Clocks, resets, scan       south   42    M5            Central gap
========================== ======= ===== ============= =====================

On the east edge the pins stand 124 nm apart, which is 247 nm on each layer
when they alternate, about five M4 tracks or four M6 tracks. The west edge is
a little looser at 137 nm. Signals route up to M7, and M8 and M9 carry only
power.

9.5 Power grid and static IR drop
---------------------------------

The grid is built from the layers in the following table. The pitch is that
of one net, and VDD and VSS straps alternate.

===== =========== =========== =========== ===================================
Layer Direction   Width (um)  Pitch (um)  Use
===== =========== =========== =========== ===================================
M1    horizontal  0.018       0.54        Cell rails
M2    horizontal  0.018       0.54        Over the M1 rails
M5    vertical    0.12        5.4         Straps, also onto the macros' M4 rails
M6    horizontal  0.288       5.4         Straps
M7    vertical    0.544       21.6        Straps
M8    horizontal  1.6         21.6        Mesh
M9    vertical    1.6         21.6        Mesh and the block's supply pins
===== =========== =========== =========== ===================================

The M9 straps run across the die and are the supply pins, so the supply
enters along their whole length. The limit is a static drop of 3% per rail,
which is 21 mV at the typical supply of 0.70 V, with 5 mW added to each macro.
The standard cells are budgeted at 60 mW (an estimate, in which the clock
pins and tree of 10,000 flops at about 2 fJ per flop and cycle take about
23 mW). With the macros the block takes about 100 mW, or 143 mA in each rail.
The standard cells draw about 3.7 uA/um2 and a macro 7.1 mA. With the kit's
resistances (via arrays of four cuts from M5 to M8 and from M8 to M9), the
drop was estimated as follows for the first form of the grid, which had
1.0 um straps at 10.8 um on M8 and M9 and no M7 straps. The grid as built
(flow/pdn.tcl) has the wider and sparser mesh of the table above.

=========================================== =============== ===============
Part                                        Cells (mV)      Macro (mV)
=========================================== =============== ===============
M1 and M2 rails between M5 straps           0.20
Vias M2 to M5 (one cut per level)           0.49
Vias M4 to M5 on the macro rails                            0.26
M5 straps between M8 straps                 1.09            1.57
Vias M5 to M8                               1.50            2.10
M8 straps between M9 straps                 0.19            0.27
Vias M8 to M9                               0.67            0.93
Total                                       4.2 (0.6%)      5.1 (0.7%)
=========================================== =============== ===============

The estimate leaves a factor of four against the limit, so the grid still
holds if the power is well above the budget. The drop scales with the power,
and the via stacks between M5 and M8 carry most of it. The measured figure is
given in the README.

9.6 Clock entry and tree root
-----------------------------

The clock pins enter mid-south in the central gap. The rate switch and the
scan mux stand at the south end of the gap, next to the pins and with equal
legs, and the root of the core tree stands at its north end (y about 84 um),
beside the macros' clock pins at the top of the row. The farthest sink, in a
corner of the logic band, is then about 270 um of wire from the pins.

Each clock port meets a buffer beside its pin. The core scan mux's scan_clk
leg carries two buffers, which take as long as the switch's gate and OR, so
in shift the core tree reaches its sinks when the cp and reg trees do, as in
the rate modes.

The core tree is drawn by the tree stage rather than built by the tree
builder. Its sinks hang on leaf drivers, each with at most 24 sinks close
together: a clone of the stage clock gate (SLVT) for gated flops, a leaf
buffer for the rest, and a strong buffer of its own beside each SRAM's clock
pin, which takes 25 fF. A gated flop therefore sees one gate where a free
flop sees one buffer. The leaf drivers are cut at their median, alternately
across x and y, to one depth, and each cut gets a clock inverter at the
midpoint of its two halves, so that every driver is the same number of
stages from the root and the two branches below every node have the same
wire. A BUFx24 beside the scan mux drives the trunk to the top node. The cp
and reg trees are built by the tree builder below their scan muxes, and
buffers after the muxes bring their flops to the core tree's mean arrival.

The node nets, the clock nets above the leaf drivers, route on M6 and M7
(12 ohm/um against 20 on M4 and M5), while leaf nets stay on the signal
layers. A parent node whose midpoint falls on an SRAM takes the nearest
point off the macros, within 20 um of its children, whose wire to the two
children is equal to the 0.5 um grid, rather than the macro's edge that
legalization would give it. Together they took the latest core sink of
release_3's placement from 489.3 to 478.2 ps at SS on the tree stage's
estimate, and the node layers alone from 543.2 to 505.4 ps on its global
route (runs tree_mends and grt_m6, runs/tree_mends.rst).

The final layout's tree split the sinks of a gate by count only, and
sign-off found 384 clock pins over 60 ps of slew at TT on leaf nets whose
flops spread over as much as 97 um (run signoff_final). With
``GFR_LEAF_SPAN_UM=30`` the tree stage also halves a group until the box of
its sinks has a half perimeter of at most 30 um, which gives 3,656 leaf
drivers and one more node level on the same placement (run tree_span,
runs/signoff_final.rst). Its 2,943 gate clones cost setup that the ECO did
not recover (-24.5 ps in R400 at SS, run chain_clean), so the limit is not
the default yet. With a 45 um limit and ICGx8DC for groups over 30 um the
leaf slew on placement estimates falls to 44.5 ps, but the tree repair
misses setup on the input ports' paths to u_ingress, whose hold at FF asks
for cells that cost setup at SS, and with a node fan-out of 11 (nine
levels) the tree repair meets setup while global route starts hold at
-160 ps and ends setup at -189.9 ps (run tree_gate, runs/tree_gate.rst).
The tree's node branches are balanced by wire, not by load or corner; that
is the next step before the leaf groups are cut smaller.

On the route, a leaf net's slew comes from its wire: the router keeps leaf
clock nets on the signal layers, mostly M2 and M3 at 46 and 36 ohm/um, so
the far pins of a wide group sit behind 1 to 2 kohm whatever drives them.
The ECO stage's clock repair (``GFR_ECO_CLOCK_REPAIR=1``) measures each
leaf driver at TT on the route's extraction and gives the far groups of
those over 50 ps copies of their driver, and a late port register a
driver on a node net whose arrival brings them to the mean. The new loads
of each tree net hang on copies of the net's driver placed beside it, at
most eight each, so that the node keeps the loads it was sized for (on
release_3's route the latest sink after the clock edits read 519.6 ps at
SS against 526.4 ps without, runs relief and relief_off). A clock-gate
copy takes its scan enable from its own flops' scan-enable net, and hold
paths on the changed clock nets get 10 ps more margin, because the hold
repair reads those nets on their global-route estimate. On the route of
release_1 it left no clock pin over 60 ps at TT (52.0 ps worst) and the
port registers within 31.3 ps of their mean at SS, by the flow's probes,
and the sign-off clocks check passes on that layout (runs clock_eco2 and
signoff_clock_eco2, runs/clock_eco2.rst). It is part of the default flow,
and the clocks check passes on the final layout too (run release_2).

9.7 RTL freeze
--------------

The RTL is frozen as of the first routed pass of the full-size block, with
the outline of section 9.1. The frozen RTL is that of commit 0eb9180. After
the freeze an RTL change needs a reason from a report, a review finding or a
failing test, and that reason is given in its commit and in the design
review record. Since the freeze an assertion of the replay engine has
changed, and the four defects of the design review record, section 5, were
mended in the RTL of commit 63be588, each with a failing unit test as its
reason. Constraint, flow and test changes are not bound by the freeze.


9.8 Release 1.0
---------------

Release 1.0 of gfr is commit 229c060. ``make signoff`` ran once from a
clean checkout of it (run release_1, runs/release_1.rst) and built its
layout, with exit 0: the sign-off command gave SIGNOFF OPEN (27
checks pass; clocks is open, listed as gfr:clocks), and the own checks
pass but for the listed clock-tree check and rate switch. The release is
not signed off.


9.9 Release 2.0
---------------

Release 2.0 of gfr is commit 275c861, whose ECO stage repairs the clock on
the route (section 8.2). ``make signoff`` with ``--record`` ran once from a
clean checkout of it (run release_2, runs/release_2.rst) in 345 minutes and
built the final layout, with exit 0: the sign-off command gave SIGNOFF PASS
for gfr in R400, R200 and shift at SS, TT and FF (27 checks pass), and the
own checks pass but for the listed clock-tree check and rate switch. The
misses are listed in ``signoff/pending`` and in the integration notes,
section 10.

The RTL of the four mends (section 9.7) was built by ``make signoff``
with ``--record`` from a clean checkout of commit c83a6fe (run release_3,
runs/release_3.rst), with exit 2: the sign-off command gave SIGNOFF FAIL,
with slack failing on hold (-9.25 ps at FF in every mode, two endpoints)
and its other 26 checks passing. With the tree mends of section 9.6 and
hold repair after the ECO's second route, ``make signoff`` with
``--record`` from a clean checkout of commit 75586f2 (run release_4,
runs/release_4.rst) gave SIGNOFF PASS from the sign-off command, with
exit 2: the own clock-tree check reads a skew of 108.9 ps at SS, past
the 102.1 ps listed for release 2.0 (insertion 463.7 ps at SS and 340.3
ps at FF, within its listed figures). No later layout of that RTL has
finished: ``make signoff`` on a machine of 47 GB without swap, with the
router stages on jemalloc and 4-gcell clips, was stopped before its end
(runs release_5 and release_6). The skew's listed figure is now
release_4's, 108.9 ps at SS and 85.4 ps at FF, worse at SS than release
2.0's. That RTL is not released, and the final layout stays that of
release 2.0.

10 Model checking
=================

10.1 Models
-----------

Two Murphi models check the control-plane events and the pipelines that read
and write the TEID table and the subscriber records. They are run by ``make
model`` with rumur on four threads, outside CI, and each must finish within
300 s. The models, their results and the decisions they forced are recorded
in Murphi model findings. ``cp_events`` holds the control-plane port, the
event FIFO with its two reset halves, the TEID table, the stash and the
update engine, and lets every part take its steps in any order.
``pipelines`` is clocked, one rule firing per core cycle. It runs the lookup
pipeline against the update engine and its stash moves, and the record
read-modify-write with its queue, slots, forwarding and register reads.

Both models are cut to the smallest size at which requests collide, as given
in the following table.

======================= =================== ==============================
Item                    Design              Models
======================= =================== ==============================
Entries per bucket      3                   1
Buckets per way         256                 2
Stash entries           16                  1
TEIDs                   1,024               4 (cp_events), 3 (pipelines)
Event FIFO depth        8                   1
Record banks            2                   1
Records                 1,024               3, two of them in one word
Record counts           40 + 24 bits        Packet count modulo 2
Record queue            4                   4
======================= =================== ==============================

10.2 Properties and results
---------------------------

The models check that a lookup returns the last applied event, that a
lookup 7 or more cycles after an event sees it, that an event's last write
comes within 6 cycles of its pop, that a TEID has one entry with the engine
idle and at most two equal copies during a move, that a create is rejected
only with both buckets and the stash full, that each macro cycle has one
user, that record counts and register reads are exact, that the record queue
never overflows, and that events and the record queue always drain. Each
model also has covers that must be hit. Every run with a rule broken on
purpose must fail with the expected message. The runs are listed in the
following table.

=============== ============================================ ================ ===========
Run             Rule broken                                  Result           States
=============== ============================================ ================ ===========
cp_events 0     None                                         Passes in 16 s   592,481
cp_events 1     No duplicate check in create                 Fails (C1)
cp_events 2     Event taken between the writes of a move     Fails (C2)
cp_events 3     No rejection while a move could make room    Fails (C3)
pipelines 0     None                                         Passes in 53 s   774,504
pipelines 1     No hazard compare                            Fails (C4)
pipelines 2     No record forwarding                         Fails (C6)
pipelines 3     Engine ignores ``lookup_next``               Fails (C8)
pipelines 4     Register read waits only for a full queue    Fails (C7)
pipelines 5     Stash sampled with the bucket read           Fails (C5)
=============== ============================================ ================ ===========

All ten runs gave the required result. Run 3 of ``cp_events`` is a stricter
rule rather than a fault. The design keeps the behaviour that it shows, and
the interface specification, section 6.2, states it.

The record part of ``pipelines`` follows the schedule of section 4.4, with the
write five cycles after the read and two forwarding registers. Runs 6 and 7
drop the older forward and take the select from the holding registers of the
wrong cycle, and both fail with a wrong count (counterexample C9 in the
Murphi model findings). The whole script now takes about four and a half
minutes.

10.3 Decisions
--------------

The models fixed these points, which are stated in this specification:

* An event waits until a stash move that has made its first write has
  cleared its stash entry (section 3.6).
* An event leaves the FIFO in the cycle in which the idle engine pops it,
  and the 7-cycle visibility count starts there (sections 3.6 and 4.3).
* A lookup takes a write only in the cycle between its read and its compare,
  and compares the stash from its current contents (sections 3.5 and 4.3).
* Two matches of equal subscriber are legal while a move is in progress
  (section 3.5).
* A register read takes its record slot only while at most two updates are
  queued, and the queue takes an update in every cycle (sections 2.1 and
  4.4).
* A register read includes every update whose read slot came first
  (section 4.4).
* A cp reset loses the events in the FIFO and applies the one already
  popped, and every event is idempotent (interface specification, section 9).
* A create is rejected when its buckets and the stash are full, even if a
  move is pending (section 3.6).

10.4 Counterexamples and their tests
------------------------------------

Each counterexample of the findings is covered as given in the following
table. Unit runs are those of ``tests/run_unit.sh``, and test=NAME is a run
of the top-level testbench.

==== ================================ ===============================================================
Case Fault found                      Covered by
==== ================================ ===============================================================
C1   Re-sent create leaves two        test=cp, duplicate creates then deletes, after which every
     entries                          such TEID must miss. Unit teid, duplicate create, and its
                                      variant without the stash search (teid_bad), which fails.
C2   Event inside a stash move finds  Not yet a bench test. Moves and events meet only at random
     its TEID twice                   in unit teid (turnover) and in test=cp (turnover).
C3   Create rejected with a move      Not yet a bench test. Unit teid checks one rejection with the
     pending                          stash full, but not the case with a move pending.
C4   Lookup misses a write between    Unit teid, lookups of one TEID every second cycle around 40
     its read and compare             events, and its variant without the hazard compare
                                      (teid_bad), which fails. test=cp, events racing lookups in
                                      R400 and R200.
C5   Stash write in the read cycle    Not yet a bench test. Unit teid writes the stash with lookups
     missed                           at line rate, but aims no lookup at the write.
C6   Register read behind an update   test=records, reads of one record and of the record sharing
     of its word                      its word during traffic. Unit back (record testbench, also
                                      seen to fail with either forwarding register
                                      turned off).
C7   Record queue overflow            Unit back, packets of 1 to 4 beats of one subscriber with
                                      reads between them and the queue overflow assertion. The
                                      exact sequence is not yet a bench test.
C8   Lookup and engine on one macro   Assertions on the bucket macro ports in gfr_teid and
     cycle                            gfr_update, in unit teid. Its variant in which the engine
                                      ignores the lookup (teid_bad) fails. Not yet a bench test.
==== ================================ ===============================================================

10.5 What the models leave out
------------------------------

The models do not check the full sizes of section 4, a FIFO deeper than one
entry (two entries gave more than 17 million states and did not finish in
300 s), bank 1 of the records, the byte counts, resets in ``pipelines``, the
core reset's sweep (one step in ``cp_events``), the minimum reset length,
opcodes other than 1 to 3, the abandoning of a move when an event arrives,
and the delays through the FIFO crossing and from the MAC port to the
compare stage. The 30 ns visibility rule of section 7.3 therefore rests on
the bench. Starvation is not checked either. A register read can wait
without bound while packets of one bank end every second cycle, and the
drain at the line's rate of one packet every 2.2 cycles is shown only by
section 4.4 and the bench.
