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

+------+----------+------------------------------------+--------------------------------+----------------------------+--------------+
| ID   | Severity | Failing case                       | Fix                            | Covered by                 | Status       |
+======+==========+====================================+================================+============================+==============+
| DR-1 | serious  | A registered s_axis_tready cannot  | Two-beat skid buffer behind    | Unit front, with the       | Unit passes. |
|      |          | react to the tlast of a one-beat   | the port registers, with the   | spacing monitor at the     | Bench        |
|      |          | frame, so a second frame can be    | spacing rule at its output.    | ingress output and the     | planned.     |
|      |          | accepted in the next cycle. Two    | Ready is 1 only while the skid | spacing assertion of every |              |
|      |          | packets then start one cycle       | buffer has room for two more   | unit. Bench test=spacing.  |              |
|      |          | apart, and a lookup takes the      | beats (specification 3.1).     |                            |              |
|      |          | cycle of the bucket macros that    |                                |                            |              |
|      |          | belongs to the update engine.      |                                |                            |              |
+------+----------+------------------------------------+--------------------------------+----------------------------+--------------+
| DR-2 | serious  | 1,024 creates with random TEIDs    | Three 35-bit entries per word  | Unit teid, fill of 1,024   | Unit passes. |
|      |          | into two ways of 256 buckets of    | from an invertible hash per    | random tunnels (no         | Bench        |
|      |          | two entries gave the first         | way (1,536 slots) and a        | rejection, stash peak 3).  | planned.     |
|      |          | rejection at a median of about 440 | 16-entry stash in flops.       | Bench test=cp.             |              |
|      |          | tunnels, and 118 to 165 rejections | Modelled fills of 1,024        |                            |              |
|      |          | in every trial.                    | tunnels then rejected none,    |                            |              |
|      |          |                                    | with a stash peak of 13        |                            |              |
|      |          |                                    | (specification 4.3).           |                            |              |
+------+----------+------------------------------------+--------------------------------+----------------------------+--------------+
| DR-3 | serious  | The record write came two cycles   | Reads on even cycles, writes   | Unit back (record          | Unit and     |
|      |          | after its read, on a read slot, so | on odd cycles three cycles     | testbench, one subscriber  | model pass.  |
|      |          | back-to-back packets of one        | after the read, forwarding of  | at one packet every two    | Bench        |
|      |          | subscriber at cycles 0 and 2       | the word in flight, and        | cycles, two subscribers of | planned.     |
|      |          | collided and the update rate       | register reads that displace   | one word, reads in         |              |
|      |          | halved.                            | an update and wait while three | between). Model runs       |              |
|      |          |                                    | updates are queued             | pipelines 0, 2 and 4.      |              |
|      |          |                                    | (specification 4.4).           | Bench test=records.        |              |
+------+----------+------------------------------------+--------------------------------+----------------------------+--------------+
| DR-4 | serious  | In R200 a core reset alone moved   | A reset of one domain alone    | Unit back (register        | Unit passes. |
|      |          | the core to pll_a while the        | keeps the rate. The switch     | testbench, each reset      | Bench        |
|      |          | neighbours stayed on pll_b, so     | returns to pll_a only on the   | alone keeps the rate) and  | planned.     |
|      |          | every beat after it crossed        | power-on reset, with both PLLs | clkctl. Bench              |              |
|      |          | asynchronous clocks. With pll_a    | running. RATE_SEL reads return | test=resets_r400 and       |              |
|      |          | stopped, the core clock never      | the switch state               | test=resets_r200, with an  |              |
|      |          | restarted and the reset never      | (specification 5.2 and 6.2).   | access in the first cycle  |              |
|      |          | acted.                             |                                | after each reset, and      |              |
|      |          |                                    |                                | test=rate.                 |              |
+------+----------+------------------------------------+--------------------------------+----------------------------+--------------+
| DR-5 | serious  | With the replay merged at the      | Fragments stop at the store    | Unit reasm (mixed          | Unit passes. |
|      |          | ingress every fragment crossed the | point, and the replay          | traffic). Bench            | Rate not     |
|      |          | merge twice. Half line rate of     | re-enters below it with its    | test=mixed, which reports  | measured.    |
|      |          | 1,514-byte fragments with 70-byte  | own concatenation. The first   | the reassembly rate, and   | Bench        |
|      |          | frames in the other half needed    | outer fragment is parsed in    | test=frag.                 | planned.     |
|      |          | 1.12 beats per cycle there, and    | full on arrival (specification |                            |              |
|      |          | 130-byte fragments 1.28.           | 3.4 and 7.2).                  |                            |              |
+------+----------+------------------------------------+--------------------------------+----------------------------+--------------+
| DR-6 | serious  | The switch and scan mux had 70 ps, | SLVT switch and scan mux at    | The CTS trial before RTL   | Not run.     |
|      |          | but an ICG, an OR and a mux take   | the pins, root at the north    | freeze, and insertion      |              |
|      |          | 81 ps in SLVT and 99 ps in LVT at  | end of the central gap, and a  | delay and skew per mode at |              |
|      |          | SS. With 260 to 300 ps for the     | split of 75 + 240 + 17 + 18 ps | SS and FF on the final     |              |
|      |          | tree of a flat ASAP7 block of this | (specification 8.2 and 9.6).   | layout.                    |              |
|      |          | size, insertion came to 335 to 392 |                                |                            |              |
|      |          | ps against 350. A root above the   |                                |                            |              |
|      |          | logic band put the farthest sink   |                                |                            |              |
|      |          | 328 um from the pins.              |                                |                            |              |
+------+----------+------------------------------------+--------------------------------+----------------------------+--------------+
| DR-7 | minor    | The MAC flags an error on the      | MAC_ERROR is valid on tlast    | Unit reasm (MAC error,     | Unit passes. |
|      |          | tlast beat, after the first beats  | only, errored packets are not  | short piece) and back      | Bench        |
|      |          | of a long packet have left, so     | counted, and a context that    | (egress testbench). Bench  | planned.     |
|      |          | TUSER cannot carry it on every     | takes an errored piece is      | test=frag with errored     |              |
|      |          | beat. An errored fragment was also | replayed piece by piece        | fragments, and             |              |
|      |          | reassembled into a datagram marked | (interface specification 5.3   | test=records with errored  |              |
|      |          | good.                              | and 5.4).                      | G-PDUs.                    |              |
+------+----------+------------------------------------+--------------------------------+----------------------------+--------------+
| DR-8 | minor    | The macro row (207.8 um) fits the  | The channels and the central   | The floorplan check in CI  | Not run.     |
|      |          | 212.4 um core by 4.6 um, and an    | gap shrink to the 14 um        | against the frozen         |              |
|      |          | outline frozen from less than      | minimum, a row of 203.8 um     | outline.                   |              |
|      |          | 6,690 um2 of standard cells is     | (specification 9.2).           |                            |              |
|      |          | narrower than the row.             |                                |                            |              |
+------+----------+------------------------------------+--------------------------------+----------------------------+--------------+


2 Second review
===============

A second review of the corrected plan found the six cases listed below. Each
is given with the rule that the specifications now state.

+------+--------------------------------------+--------------------------------------+----------------------------+--------------+
| ID   | Failing case                         | Rule now stated                      | Covered by                 | Status       |
+======+======================================+======================================+============================+==============+
| SR-1 | Under tunnel turnover, creates that  | When no event waits, the update      | Unit teid (relocation      | Unit and     |
|      | find both buckets full go to the     | engine moves stash entries into      | cases, turnover at 1,024   | model pass.  |
|      | stash, and the slots that later      | their buckets, directly or by moving | tunnels). Model runs       | Bench        |
|      | deletes free are not refilled from   | one resident entry to its other      | cp_events 0 and 3. Bench   | planned.     |
|      | it. The stash fills and creates are  | bucket first. An event waits at most | test=cp.                   |              |
|      | rejected while the buckets have      | one move step. Creates are not       |                            |              |
|      | room.                                | rejected at 1,024 tunnels with a     |                            |              |
|      |                                      | mean gap of 25 core cycles between   |                            |              |
|      |                                      | events (specification 3.6).          |                            |              |
+------+--------------------------------------+--------------------------------------+----------------------------+--------------+
| SR-2 | A create of a TEID already present   | A create searches both buckets and   | Unit teid (duplicate       | Unit and     |
|      | added a second entry with another    | the stash first, and replaces the    | create). Model run         | model pass.  |
|      | subscriber. A lookup then ORed two   | subscriber of a TEID already present | cp_events 1. Bench         | Bench        |
|      | subscriber fields, and a delete left | in place (interface specification    | test=cp.                   | planned.     |
|      | one entry behind.                    | 6.2).                                |                            |              |
+------+--------------------------------------+--------------------------------------+----------------------------+--------------+
| SR-3 | REC_LO and REC_HI read at different  | A read of REC_LO captures all 64     | Unit back (register        | Unit passes. |
|      | times can straddle an update that    | bits of the record in a holding      | testbench, record window   | Bench        |
|      | carries into bit 32, so the byte     | register, and REC_HI reads from it   | and holding register).     | planned.     |
|      | count read is off by 2^32.           | (interface specification 7.5).       | Bench test=records.        |              |
+------+--------------------------------------+--------------------------------------+----------------------------+--------------+
| SR-4 | A replayed datagram could start at   | The spacing rule is applied again at | Unit reasm, with the       | Unit passes. |
|      | the merge in the cycle after a       | the merge output (specification      | spacing assertion at the   | Bench        |
|      | one-beat packet, so two packets      | 3.4).                                | merge output. Bench        | planned.     |
|      | started one cycle apart below the    |                                      | test=replay and            |              |
|      | merge.                               |                                      | test=spacing.              |              |
+------+--------------------------------------+--------------------------------------+----------------------------+--------------+
| SR-5 | A context that timed out while the   | No replay starts from the request    | Bench test=replay, which   | Bench        |
|      | pipeline drained for a rate switch   | until RESUME, the switch waits for   | requests a switch while a  | planned.     |
|      | started a replay, so the pipeline    | the pipeline to drain, and ready     | replay is pending, and     |              |
|      | did not empty, or replay beats were  | stays low until RESUME               | test=rate.                 |              |
|      | in flight when the clock switched.   | (specification 5.5, interface        |                            |              |
|      |                                      | specification 8).                    |                            |              |
+------+--------------------------------------+--------------------------------------+----------------------------+--------------+
| SR-6 | A core reset in the middle of a      | The in-packet flags are reset only   | Unit front (resets), back  | Unit passes. |
|      | packet made the ingress take the     | on power-on. The ingress discards up | (egress testbench) and the | Bench        |
|      | tail of the frame for a new frame,   | to tlast, and the egress closes the  | four-state reset check.    | planned.     |
|      | and left the analytics neighbour     | open packet with a TRUNCATED beat    | Bench test=resets_r400,    |              |
|      | with a packet that never ended.      | (interface specification 9).         | test=resets_r200 and       |              |
|      |                                      |                                      | test=reset_len.            |              |
+------+--------------------------------------+--------------------------------------+----------------------------+--------------+

Unit names a run of ``tests/run_unit.sh`` and model a run of ``make
model``. Both sets passed, and each of their broken variants failed as
required, on the RTL at the time of the last update of this table. Runs named
test=NAME belong to the top-level testbench, whose runs are planned and have
not been seen to pass. The status column is updated as the runs that cover
each row pass.
