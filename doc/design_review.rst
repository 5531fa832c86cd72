..
   ===========================================================================
   design_review.rst : findings of the plan reviews and their fixes
   ===========================================================================

===========================
Coshocton-GFR design review
===========================


1 First review
==============

Before design work the plan was reviewed against the requirements by
reviewers who had no part in writing it. They worked concrete cases through
the plan, recomputed its budgets by hand and with small random-hash models,
and reported only faults that they could show with a failing case. No flow
was run. The plan was corrected for each finding, as listed
in the following table. Section numbers refer to the Coshocton-GFR
specification unless the interface specification is named.

+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+
| ID   | Severity | Failing case                       | Fix                            | Covered by                     | Status         |
+======+==========+====================================+================================+================================+================+
| DR-1 | serious  | A registered s_axis_tready cannot  | Two-beat skid buffer behind    | Unit front, with the spacing   | Unit and bench |
|      |          | react to the tlast of a one-beat   | the port registers, with the   | monitor at the ingress output  | pass.          |
|      |          | frame, so a second frame can be    | spacing rule at its output.    | and the spacing assertion of   |                |
|      |          | accepted in the next cycle. Two    | Ready is 1 only while the skid | every unit. Bench test=spacing |                |
|      |          | packets then start one cycle       | buffer has room for two more   | (one-beat frames back to       |                |
|      |          | apart, and a lookup takes the      | beats (specification 3.1).     | back).                         |                |
|      |          | cycle of the bucket macros that    |                                |                                |                |
|      |          | belongs to the update engine.      |                                |                                |                |
+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+
| DR-2 | serious  | 1,024 creates with random TEIDs    | Three 35-bit entries per word  | Unit teid, fill of 1,024       | Unit and bench |
|      |          | into two ways of 256 buckets of    | from an invertible hash per    | random tunnels (no rejection,  | pass.          |
|      |          | two entries gave the first         | way (1,536 slots) and a        | stash peak 3). Bench test=cp   |                |
|      |          | rejection at a median of about 440 | 16-entry stash in flops.       | (1,024 tunnels, none           |                |
|      |          | tunnels, and 118 to 165 rejections | Modelled fills of 1,024        | rejected).                     |                |
|      |          | in every trial.                    | tunnels then rejected none,    |                                |                |
|      |          |                                    | with a stash peak of 13        |                                |                |
|      |          |                                    | (specification 4.3).           |                                |                |
+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+
| DR-3 | serious  | The record write came two cycles   | Reads on even cycles and       | Unit back (record testbench,   | Unit, bench    |
|      |          | after its read, on a read slot, so | writes on odd cycles, five     | one subscriber at one packet   | and model      |
|      |          | back-to-back packets of one        | cycles after the read. The     | every two cycles, two          | pass.          |
|      |          | subscriber at cycles 0 and 2       | select of the newest copy and  | subscribers of one word, reads |                |
|      |          | collided and the update rate       | the add are split over two     | in between, seen to fail with  |                |
|      |          | halved.                            | cycles, and two forwarding     | either forwarding register     |                |
|      |          |                                    | registers hold the results in  | turned off). Model runs        |                |
|      |          |                                    | flight. Register reads         | pipelines 0, 2, 6 and 7 on the |                |
|      |          |                                    | displace an update and wait    | five-cycle schedule. Bench     |                |
|      |          |                                    | while three updates are queued | test=records.                  |                |
|      |          |                                    | (specification 4.4). The write |                                |                |
|      |          |                                    | first came three cycles after  |                                |                |
|      |          |                                    | the read, with the select and  |                                |                |
|      |          |                                    | the 40-bit add in one cycle,   |                                |                |
|      |          |                                    | which missed 853 ps at SS by   |                                |                |
|      |          |                                    | 75 ps.                         |                                |                |
+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+
| DR-4 | serious  | In R200 a core reset alone moved   | A reset of one domain alone    | Unit back (register testbench, | Unit and bench |
|      |          | the core to pll_a while the        | keeps the rate. The switch and | each reset alone keeps the     | pass, and      |
|      |          | neighbours stayed on pll_b, so     | RATE_SEL return to pll_a only  | rate) and clkctl. Bench        | reset_sequence |
|      |          | every beat after it crossed        | on the power-on reset, the two | test=resets_r400 and           | passes all 180 |
|      |          | asynchronous clocks. With pll_a    | reset pins low together, with  | test=resets_r200, with an      | pairs (its     |
|      |          | stopped, the core clock never      | both PLLs running. RATE_SEL    | access in the first cycle      | release copy   |
|      |          | restarted and the reset never      | reads return the switch state  | after each reset, and          | fails 98).     |
|      |          | acted.                             | (specification 5.2 and 6.2).   | test=rate. Unit reset_sequence |                |
|      |          |                                    |                                | (the two resets one after the  |                |
|      |          |                                    |                                | other, never together at the   |                |
|      |          |                                    |                                | ports, 180 pairs).             |                |
+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+
| DR-5 | serious  | With the replay merged at the      | Fragments stop at the store    | Unit reasm (mixed traffic,     | Unit and bench |
|      |          | ingress every fragment crossed the | point, and the replay          | datagrams longer than the      | pass. Backlog  |
|      |          | merge twice. Half line rate of     | re-enters below it with its    | queue). Bench test=frag, half  | 37, 7 and 36   |
|      |          | 1,514-byte fragments with 70-byte  | own concatenation. The first   | line rate of both mixes at     | beats. Longer  |
|      |          | frames in the other half needed    | outer fragment is parsed in    | both levels, MAC backlog at    | runs fail      |
|      |          | 1.12 beats per cycle there, and    | full on arrival (specification | most 64 beats.                 | (RQ-1, RQ-2).  |
|      |          | 130-byte fragments 1.28.           | 3.4 and 7.2). The bench later  |                                |                |
|      |          |                                    | showed the head still held for |                                |                |
|      |          |                                    | the whole replay, so the       |                                |                |
|      |          |                                    | replay now reads ahead into a  |                                |                |
|      |          |                                    | 24-beat output queue           |                                |                |
|      |          |                                    | (specification 3.4 and 7.2).   |                                |                |
+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+
| DR-6 | serious  | The switch and scan mux had 70 ps, | SLVT switch and scan mux at    | The CTS trial before RTL       | Missed and     |
|      |          | but an ICG, an OR and a mux take   | the pins, root at the north    | freeze, and insertion delay    | listed: 463.7  |
|      |          | 81 ps in SLVT and 99 ps in LVT at  | end of the central gap, and a  | and skew per mode at SS and FF | ps of          |
|      |          | SS. With 260 to 300 ps for the     | split of 75 + 240 + 17 + 18 ps | on the final layout.           | insertion and  |
|      |          | tree of a flat ASAP7 block of this | (specification 8.2 and 9.6).   |                                | 108.9 ps of    |
|      |          | size, insertion came to 335 to 392 |                                |                                | skew at SS     |
|      |          | ps against 350. A root above the   |                                |                                | (340.3 and     |
|      |          | logic band put the farthest sink   |                                |                                | 85.4 ps at FF) |
|      |          | 328 um from the pins.              |                                |                                | on release_4,  |
|      |          |                                    |                                |                                | the last       |
|      |          |                                    |                                |                                | finished       |
|      |          |                                    |                                |                                | layout of the  |
|      |          |                                    |                                |                                | mended RTL;    |
|      |          |                                    |                                |                                | release 2.0's  |
|      |          |                                    |                                |                                | signed-off     |
|      |          |                                    |                                |                                | layout reads   |
|      |          |                                    |                                |                                | 494.0 and      |
|      |          |                                    |                                |                                | 102.1 ps       |
|      |          |                                    |                                |                                | (374.4 and     |
|      |          |                                    |                                |                                | 88.0 ps at     |
|      |          |                                    |                                |                                | FF).           |
+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+
| DR-7 | minor    | The MAC flags an error on the      | MAC_ERROR is valid on tlast    | Unit reasm (MAC error, short   | Unit and bench |
|      |          | tlast beat, after the first beats  | only, errored packets are not  | piece) and back (egress        | pass.          |
|      |          | of a long packet have left, so     | counted, and a context that    | testbench). Bench test=frag    |                |
|      |          | TUSER cannot carry it on every     | takes an errored piece is      | with errored fragments, and    |                |
|      |          | beat. An errored fragment was also | replayed piece by piece        | test=records with errored      |                |
|      |          | reassembled into a datagram marked | (interface specification 5.3   | G-PDUs.                        |                |
|      |          | good.                              | and 5.4).                      |                                |                |
+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+
| DR-8 | minor    | The macro row (207.8 um) fits the  | The channels and the central   | The floorplan check in CI      | Passes on the  |
|      |          | 212.4 um core by 4.6 um, and an    | gap shrink to the 14 um        | (scripts/check_floorplan), run | frozen outline |
|      |          | outline frozen from less than      | minimum, a row of 203.8 um     | record "Run                    | (final         |
|      |          | 6,690 um2 of standard cells is     | (specification 9.2).           | check_floorplan_fail: the      | database of    |
|      |          | narrower than the row.             |                                | check on a bad database".      | run            |
|      |          |                                    |                                |                                | route_reflow)  |
|      |          |                                    |                                |                                |                |
|      |          |                                    |                                |                                |                |
+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+


2 Second review
===============

A second review of the corrected plan found the six cases listed below. Each
is given with the rule that the specifications now state.

+------+--------------------------------------+--------------------------------------+--------------------------------+----------------+
| ID   | Failing case                         | Rule now stated                      | Covered by                     | Status         |
+======+======================================+======================================+================================+================+
| SR-1 | Under tunnel turnover, creates that  | When no event waits, the update      | Unit teid (relocation cases,   | Unit, model    |
|      | find both buckets full go to the     | engine moves stash entries into      | turnover at 1,024 tunnels).    | and bench      |
|      | stash, and the slots that later      | their buckets, directly or by moving | Unit turnover (1,500 delete    | pass. Unit     |
|      | deletes free are not refilled from   | one resident entry to its other      | and create pairs at 1,024      | turnover: no   |
|      | it. The stash fills and creates are  | bucket first. An event waits at most | tunnels, one event every 28.1  | rejection,     |
|      | rejected while the buckets have      | one move step, and a search that     | core cycles, four seeds, and a | stash peak 2   |
|      | room.                                | gives way resumes at its candidate.  | stash entry behind two that    | to 3. The      |
|      |                                      | Creates are not rejected at 1,024    | cannot move). Model runs       | entry behind   |
|      |                                      | tunnels with a mean gap of 25 core   | cp_events 0 and 3. Bench       | moved 6 events |
|      |                                      | cycles between events                | test=cp (turnover in four      | after the      |
|      |                                      | (specification 3.6).                 | rounds, none rejected).        | delete.        |
+------+--------------------------------------+--------------------------------------+--------------------------------+----------------+
| SR-2 | A create of a TEID already present   | A create searches both buckets and   | Unit teid (duplicate create).  | Unit, model    |
|      | added a second entry with another    | the stash first, and replaces the    | Model run cp_events 1. Bench   | and bench      |
|      | subscriber. A lookup then ORed two   | subscriber of a TEID already present | test=cp (duplicate creates,    | pass.          |
|      | subscriber fields, and a delete left | in place (interface specification    | then deletes, and the TEID     |                |
|      | one entry behind.                    | 6.2).                                | must miss).                    |                |
+------+--------------------------------------+--------------------------------------+--------------------------------+----------------+
| SR-3 | REC_LO and REC_HI read at different  | A read of REC_LO captures all 64     | Unit back (register testbench, | Unit and bench |
|      | times can straddle an update that    | bits of the record in a holding      | record window and holding      | pass.          |
|      | carries into bit 32, so the byte     | register, and REC_HI reads from it   | register). Bench test=records  |                |
|      | count read is off by 2^32.           | (interface specification 7.5).       | (holding register across two   |                |
|      |                                      |                                      | records).                      |                |
+------+--------------------------------------+--------------------------------------+--------------------------------+----------------+
| SR-4 | A replayed datagram could start at   | The spacing rule is applied again at | Unit reasm, with the spacing   | Unit and bench |
|      | the merge in the cycle after a       | the merge output (specification      | assertion at the merge output. | pass.          |
|      | one-beat packet, so two packets      | 3.4).                                | Bench test=replay (one-beat    |                |
|      | started one cycle apart below the    |                                      | pieces replayed between        |                |
|      | merge.                               |                                      | G-PDUs) and test=spacing.      |                |
+------+--------------------------------------+--------------------------------------+--------------------------------+----------------+
| SR-5 | A context that timed out while the   | No replay starts from the request    | Bench test=replay (rate switch | Bench passes.  |
|      | pipeline drained for a rate switch   | until RESUME, the switch waits for   | requested with a replay        |                |
|      | started a replay, so the pipeline    | the pipeline to drain, and ready     | pending) and test=rate.        |                |
|      | did not empty, or replay beats were  | stays low until RESUME               |                                |                |
|      | in flight when the clock switched.   | (specification 5.5, interface        |                                |                |
|      |                                      | specification 8).                    |                                |                |
+------+--------------------------------------+--------------------------------------+--------------------------------+----------------+
| SR-6 | A core reset in the middle of a      | The in-packet flags are reset only   | Unit front (resets), back      | Unit and bench |
|      | packet made the ingress take the     | on power-on. The ingress discards up | (egress testbench) and the     | pass.          |
|      | tail of the frame for a new frame,   | to tlast, and the egress closes the  | four-state reset check. Bench  |                |
|      | and left the analytics neighbour     | open packet with a TRUNCATED beat    | test=resets_r400 and           |                |
|      | with a packet that never ended.      | (interface specification 9).         | test=resets_r200 (TRUNCATED    |                |
|      |                                      |                                      | beat and discard) and          |                |
|      |                                      |                                      | test=reset_len.                |                |
+------+--------------------------------------+--------------------------------------+--------------------------------+----------------+

Unit names a run of ``tests/run_unit.sh``, model a run of ``make model``
and test=NAME a run of the top-level testbench. The status column gives the
runs on the current RTL. All eleven testbench runs pass in the sign-off bench
check, which also gives line and branch coverage above the 90% bars. After
the changes of section 3 it kills 27 of 30 mutants over all modules and 20
of 20 in the control logic (bars 26 and 14). The surviving mutants are these:

* the reset of a replay keep register, whose value is never emitted,
* leg a of the rate switch enabled without waiting for leg b to turn off,
  which shows only on the ``core_clk`` waveform and is caught by the
  rate-switch simulation in ``tests/clkctl``,
* the TEID compare in the context match of an inner fragment. It would merge
  the pieces of one inner IPv4 key sent under two TEIDs, a case that the
  top-level testbench does not offer.

Every run of ``make model`` passes, and each broken variant fails as
required. The counterexamples of the models and the tests that cover them
are listed in the specification, section 10.4. Row DR-6 was measured by
the clock-tree check on the routed layout of run route_full and on the
placement of run clock_probe (runs/clock_probe.rst); the limit is missed
and listed.


3 Review of the replay queue
============================

The replay output queue, the overlapped context set-up and the merge grant
rules changed the reassembler after both reviews, and they were reviewed in
the same way. The review worked from the specification, the interface
specification and the RTL of u_reasm. It ran the top-level testbench on a
copy of the half-line case of test=frag with the datagram count, the pieces
per datagram and the interleaving as parameters, and held the MAC to the
64-beat limit of test=frag. The repository was not changed for the review.
Its findings are listed in the following table.

+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+
| ID   | Severity | Failing case                       | Fix                            | Covered by                     | Status         |
+======+==========+====================================+================================+================================+================+
| RQ-1 | serious  | Half line rate of outer datagrams  | None. The four buffer macros   | Unit sustained_3x1514 (12 and  | Open. Backlog  |
|      |          | of three 1,514-byte pieces, which  | share one port and every       | 48 datagrams).                 | 79 and 240     |
|      |          | are replayed as 70-beat packets.   | stored beat uses all four, so  |                                | beats. Listed  |
|      |          | The MAC had to hold 91 beats after | only the 24 queued beats can   |                                | miss.          |
|      |          | 12 datagrams, 162 after 24 and 299 | leave during a store. The      |                                |                |
|      |          | after 48. The replay stalls the    | limit is stated instead        |                                |                |
|      |          | head for about 52 cycles per       | (specification 7.2, interface  |                                |                |
|      |          | datagram against 46 cycles of      | specification 5.3). Neither a  |                                |                |
|      |          | slack (specification 7.2), and     | deeper queue (RQ-5) nor a      |                                |                |
|      |          | every datagram of more than two    | second buffer bank (TS-5)      |                                |                |
|      |          | full-size pieces fails.            | would remove it.               |                                |                |
+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+
| RQ-2 | serious  | The mixes that passed test=frag    | The holds after fragments and  | Unit sustained_2x1514_inner    | Partly fixed.  |
|      |          | grew in longer runs. Two outer     | from the merge skid took more  | (12 and 48 datagrams) and      | The inner      |
|      |          | pieces of 130 bytes reached 17     | cycles than the 130-byte mix   | sustained_2x130 (24 and 480).  | 1,514-byte mix |
|      |          | beats after 24 datagrams, 33 after | leaves (about 1.84 per         | Unit reasm                     | is bounded at  |
|      |          | 48 and 132 after 192. Two inner    | datagram, 3 were used). A      | (test_error_follower, a piece  | 36 and 37      |
|      |          | pieces of 1,514 bytes reached 36   | stored piece of two or more    | right behind the piece that    | beats and      |
|      |          | after 12, 51 after 24 and 138      | beats no longer holds the      | broke its datagram). Bench     | passes. The    |
|      |          | after 96. test=frag ran too few    | input, a second chunk search   | test=frag.                     | 130-byte mix   |
|      |          | datagrams to show the growth.      | serves a piece that starts     |                                | grows by about |
|      |          |                                    | right after a take, and a      |                                | 0.19 beats a   |
|      |          |                                    | packet queued whole waits for  |                                | datagram, 7    |
|      |          |                                    | a fragment store or an idle    |                                | beats after 24 |
|      |          |                                    | input (specification 2.2, 3.4  |                                | and 91 after   |
|      |          |                                    | and 4.2).                      |                                | 480. Listed    |
|      |          |                                    |                                |                                | miss.          |
+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+
| RQ-3 | moderate | Eight outer datagrams of two       | None. The limit is stated in   | No repository test yet.        | Open. 78 beats |
|      |          | 1,514-byte pieces interleaved, the | the interface specification,   |                                | for 1,514-byte |
|      |          | first pieces of all eight before   | section 5.3. With the changes  |                                | pieces. The    |
|      |          | the second pieces. Eight 46-beat   | of RQ-2 the 130-byte           |                                | 130-byte       |
|      |          | replays complete back to back, and | interleave runs out of         |                                | interleave     |
|      |          | the MAC holds 78 beats, bounded at | contexts and passes fragments  |                                | ends in        |
|      |          | 48 and 96 datagrams. The same      | with FRAG_PASS instead.        |                                | FRAG_PASS.     |
|      |          | interleave of 130-byte pieces grew |                                |                                |                |
|      |          | to 142 beats after 192 datagrams.  |                                |                                |                |
+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+
| RQ-4 | minor    | The replay wait count went on      | The count restarts at the      | The assertion in u_reasm that  | Fixed. The     |
|      |          | counting while the replay owned    | grant and stays 0 while the    | the replay's ownership holds   | backlog        |
|      |          | the merge, because the request     | replay owns the merge          | the head only for the skid or  | figures did    |
|      |          | stays up until the packet's last   | (specification 3.4).           | a fragment end. It fails on    | not change.    |
|      |          | beat. After 15 cycles it raised    |                                | the old RTL at 2,457 ns in the |                |
|      |          | ``head_hold`` with the skid empty  |                                | case of two 1,514-byte pieces. |                |
|      |          | and stopped the stores.            |                                | Unit reasm.                    |                |
+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+
| RQ-5 | moderate | Section 7.2 and RQ-1 stated that a | Section 7.2 and RQ-1           | Unit sustained_3x1514 with the | Fixed. The RTL |
|      |          | queue of about 30 beats would      | corrected, with the runs at    | depth changed in a copy of the | keeps 24       |
|      |          | carry three 1,514-byte pieces and  | depths 24 to 96. Only room     | RTL. Cases that are not kept,  | beats.         |
|      |          | one of 70 to 75 beats eight        | below the store point for      | of three pieces (4 and 148     |                |
|      |          | pieces. The replayed packet owns   | packets that are not stored    | datagrams), four (12 and 48)   |                |
|      |          | the merge for all L beats, and     | can shorten the stall.         | and eight (4 and 16).          |                |
|      |          | only the one store in that time    |                                |                                |                |
|      |          | (24 beats) and idle input cycles   |                                |                                |                |
|      |          | overlap it. Stall and idle cycles  |                                |                                |                |
|      |          | therefore come to at least L - 24  |                                |                                |                |
|      |          | per datagram at any depth, which   |                                |                                |                |
|      |          | is 46 against 46.1 of slack for    |                                |                                |                |
|      |          | three pieces and 161 against 123   |                                |                                |                |
|      |          | for eight. At depth 48 the head    |                                |                                |                |
|      |          | stalled 46 to 48 cycles per        |                                |                                |                |
|      |          | datagram, and the MAC held 80      |                                |                                |                |
|      |          | beats after 48 datagrams and 175   |                                |                                |                |
|      |          | after 148. Eight pieces stalled    |                                |                                |                |
|      |          | 161 cycles at depths 72 and 192.   |                                |                                |                |
|      |          | By the same count a second bank    |                                |                                |                |
|      |          | has the same floor, 46 cycles      |                                |                                |                |
|      |          | rather than the 52 of TS-5.        |                                |                                |                |
+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+

Unit sustained_NAME is the half-line case of that name in
``tests/sustained``, run by ``tests/run_unit.sh``. The failing cases of RQ-1
to RQ-3 give the figures of the review, and the status column gives those of
the current RTL. Row RQ-5 was found later, by running the sustained test at
depths of 24 to 192 beats in a copy of the RTL. The open parts of RQ-1 and
RQ-2 stand in ``signoff/pending`` as ``reassembly_sustained_3x1514`` and
``reassembly_sustained_2x130``.

The review found these parts sound: the depth of the merge skid, the absence
of interleaved packets and the spacing rule at the merge output, the queue
against overflow and underflow, and the merge against deadlock with
back-to-back one-beat frames. The rate switch and a core reset in the middle
of a replay were checked by reading the RTL only. The 150-cycle replay bound
holds, but its sum left out up to 21 cycles for a datagram of 8 pieces, and
the specification, section 2.4, now includes them. The 24-to-1 queue read
was estimated at about 10 gate levels, and no synthesis or timing run covers
it yet. The review did not run test=rate, the reset tests, the unit
testbenches or R200.


4 Review of the streamed tail proposal
======================================

A third change for RQ-1 and RQ-2 was proposed and reviewed in the same way.
The piece that completes a datagram is usually its tail (MF = 0). Instead of
storing the tail and reading it back, the replay engine would read the stored
pieces ahead into its output queue and join the tail's beats, taken from the
head, straight behind them. That removes a third to a half of the buffer
accesses (0.44 instead of 0.67 a cycle for three 1,514-byte pieces). The
proposal's own budget showed that the stall of the head does not fall, so it
named a variant that keeps the tail stored and replaces the two-beat merge
skid with a 16-beat queue for packets that are not stored.

The review worked from the specification, the interface specification, the
earlier sections of this review and the RTL of u_reasm. The four sustained
cases were run on the unchanged RTL and gave the figures of section 7.2
again. The variant was estimated with a rough cycle model of the head, the
store, the replay and the merge (3.7 beats a datagram of growth for three
pieces, where the bench measures 4.5), which is not kept. Nothing of the
proposal was built in RTL. The findings are listed in the following table.

+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+
| ID   | Severity | Failing case                       | Fix                            | Covered by                     | Status         |
+======+==========+====================================+================================+================================+================+
| TS-1 | serious  | Merge queue variant, three outer   | Size the queue for that run    | Unit sustained_3x1514 and      | Open. Not      |
|      |          | pieces of 1,514 bytes. After each  | plus the two-entry hold margin | sustained_2x1514 on the        | built.         |
|      |          | fragment 16 or 17 G-PDUs come at   | (19), or show by simulation    | variant, with the peak queue   |                |
|      |          | wire rate (one every 2.2 cycles,   | that the holds are harmless.   | level and hold cycles.         |                |
|      |          | not 4.4), all inside the 52 cycles | State the grant rule while     |                                |                |
|      |          | that no store covers. The queue    | packets wait in the queue.     |                                |                |
|      |          | needs 17 entries, not 11.8. With   |                                |                                |                |
|      |          | 16 it reaches 15 in every datagram |                                |                                |                |
|      |          | and holds the head about 8 cycles. |                                |                                |                |
+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+
| TS-2 | serious  | 16 entries of 577 bits are 9,232   | None at this size. Entries     | Trial synthesis of the variant | Open. Not      |
|      |          | scan flops, 3,365 um2 before the   | taken from the replay queue    | and the floorplan check on its | built.         |
|      |          | read select. That takes the        | (10 replay and 16 merge        | placement.                     |                |
|      |          | starting utilization of the frozen | entries stayed bounded in the  |                                |                |
|      |          | outline from 55% (run              | model) need the 150-cycle      |                                |                |
|      |          | full_first_place) to at least 60%, | bound of the interface         |                                |                |
|      |          | against 54% within one point (670  | specification, section 5.3,    |                                |                |
|      |          | um2, about 1,840 flops).           | derived again.                 |                                |                |
+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+
| TS-3 | moderate | The worst setup path,              | Load the queue head into flops | Synthesis and timing of the    | Open. Not      |
|      |          | u_reasm.b_data[490] to             | one cycle ahead, as the replay | variant at SS in R400.         | built.         |
|      |          | out_data[490] at -52.5 ps (SS,     | queue does, and count the      |                                |                |
|      |          | R400), runs through the skid       | cycle in the grant, hold and   |                                |                |
|      |          | select. A 16-entry queue in place  | latency terms (section 2.4).   |                                |                |
|      |          | of the skid puts a 16-to-1 select  |                                |                                |                |
|      |          | on it.                             |                                |                                |                |
+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+
| TS-4 | moderate | Streamed tail with a MAC error,    | List every change, decide      | Bench test=frag and            | Open. Not      |
|      |          | two inner 1,514-byte pieces. Today | whether REASM_DONE counts an   | test=records with errored and  | built.         |
|      |          | piece 1 leaves with FRAG_REPLAY    | errored datagram, and change   | short tails, counters and      |                |
|      |          | and is counted, and piece 2        | the reference model first.     | records checked.               |                |
|      |          | carries MAC_ERROR. Streamed, one   |                                |                                |                |
|      |          | packet leaves with REASSEMBLED and |                                |                                |                |
|      |          | MAC_ERROR, uncounted, and          |                                |                                |                |
|      |          | REASM_DONE rises. This undoes DR-7 |                                |                                |                |
|      |          | and changes the interface          |                                |                                |                |
|      |          | specification in sections 5.3 to   |                                |                                |                |
|      |          | 5.5 and 7.2.                       |                                |                                |                |
+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+
| TS-5 | moderate | Section 7.2 and RQ-1 stated that a | Section 7.2 and RQ-1           | The budget of section 7.2.     | Fixed.         |
|      |          | second buffer bank would cover     | corrected. Only room below the |                                |                |
|      |          | every length. The replayed packet  | store point for packets that   |                                |                |
|      |          | still owns the merge for all 70    | are not stored can shorten the |                                |                |
|      |          | beats, and the head can store only | stall.                         |                                |                |
|      |          | the one piece ahead of the next    |                                |                                |                |
|      |          | G-PDU, so the stall stays at       |                                |                                |                |
|      |          | 70 - 24 + 6 = 52 cycles against 46 |                                |                                |                |
|      |          | of slack.                          |                                |                                |                |
+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+
| TS-6 | minor    | The slack is 15.37 cycles a        | Section 7.2 gives the slack as | None.                          | Fixed.         |
|      |          | 1,514-byte piece (30.7 and 46.1    | 30.7 and 46.1 cycles. The      |                                |                |
|      |          | for two and three pieces) and 1.88 | other figures were the         |                                |                |
|      |          | in the 130-byte mix                | proposal's own.                |                                |                |
|      |          | (14.44 - 6 - 6.55), not the 1.84   |                                |                                |                |
|      |          | of RQ-2. The streamed stall of two |                                |                                |                |
|      |          | pieces is 28 cycles (L - 24 + 6),  |                                |                                |                |
|      |          | not 29. No conclusion changes.     |                                |                                |                |
+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+

The RTL is unchanged. Tail streaming closes neither miss, because the
reassembled packet owns the merge for its whole length, and in the 130-byte
mix the tail arrives about 4 cycles after the first piece, well before a
context can be set up for it. RQ-1 and RQ-2 stay open and listed. A later
change for RQ-1 would need a merge queue of 17 to 19 entries (TS-1) whose
area is taken from the replay queue (TS-2), and a streamed tail would also
need the interface changes of TS-4.


5 Defects found after release 2.0
=================================

Four defects of the released RTL were found by simulation after release
2.0, each with an input that fails at the ports. They are listed below with
their fixes, which change the RTL, and the unit tests that fail on the
release 2.0 RTL and pass on the fixed one.

+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+
| ID   | Severity | Failing case                       | Fix                            | Covered by                     | Status         |
+======+==========+====================================+================================+================================+================+
| RD-1 | serious  | With an event every 28 core        | An interrupted search keeps    | Unit turnover (four seeds,     | Fixed. No      |
|      |          | cycles, the mover restarted a      | its candidate and resumes      | and the entry behind two that  | rejection,     |
|      |          | stash entry that cannot move from  | there after the event          | cannot move), bad mode with    | stash peak 2   |
|      |          | its home read after every event,   | (specification 3.6).           | the release 2.0 mover.         | to 3.          |
|      |          | so the entries behind it were      |                                |                                |                |
|      |          | never tried. The stash filled and  |                                |                                |                |
|      |          | 2 to 24 creates were rejected      |                                |                                |                |
|      |          | under turnover at 1,024 tunnels.   |                                |                                |                |
+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+
| RD-2 | serious  | A core reset and a register-port   | RATE_SEL is cleared from a     | Unit reset_sequence (180       | Fixed.         |
|      |          | reset less than 20 ns apart, never | reg_clk synchronizer of the    | pairs), release mode with the  |                |
|      |          | low together at the pins, cleared  | pins' overlap, as the switch   | release 2.0 power-on.          |                |
|      |          | RATE_SEL and dropped R200, because | is (specification 6.1).        |                                |                |
|      |          | the power-on was judged after the  |                                |                                |                |
|      |          | two synchronizers.                 |                                |                                |                |
+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+
| RD-3 | serious  | A synchronizer output that asserts | Each such copy is registered   | Unit reset_copies (five cases, | Fixed.         |
|      |          | between edges fed logic into flops | once more on its clock, and    | each load group 0.1 ns late in |                |
|      |          | it does not clear (update engine,  | cp_ready is the FIFO's ready   | turn), release mode with the   |                |
|      |          | m_axis_tvalid and out_pkt,         | flop (specification 6.1 and    | release 2.0 copies. Bench      |                |
|      |          | s_axis_tready, register port), so  | 6.4, interface specification   | reset runs.                    |                |
|      |          | one reset edge split them: a       | section 9).                    |                                |                |
|      |          | tunnel deleted or lost, a packet   |                                |                                |                |
|      |          | appended or closed twice, a frame  |                                |                                |                |
|      |          | discarded, the register port hung. |                                |                                |                |
+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+
| RD-4 | moderate | The constraints timed the reset    | Each reset input takes its own | Sign-off sdc, constrained and  | Fixed.         |
|      |          | inputs against pll_a, so paths     | domain's budget and is bounded | exceptions checks (early run   |                |
|      |          | through the synchronizers' set     | as an asynchronous input to    | on the placed database).       |                |
|      |          | arcs passed as ordinary core       | one core period after it       |                                |                |
|      |          | paths.                             | (integration notes 4.1).       |                                |                |
+------+----------+------------------------------------+--------------------------------+--------------------------------+----------------+
