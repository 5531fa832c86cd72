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

+------+----------+------------------------------------+--------------------------------+------------------------+---------+
| ID   | Severity | Failing case                       | Fix                            | Covered by             | Status  |
+======+==========+====================================+================================+========================+=========+
| DR-1 | serious  | A registered s_axis_tready cannot  | Two-beat skid buffer behind    | test=spacing, and the  | test    |
|      |          | react to the tlast of a one-beat   | the port registers, with the   | spacing assertion in   | planned |
|      |          | frame, so a second frame can be    | spacing rule at its output.    | every unit             |         |
|      |          | accepted in the next cycle. Two    | Ready falls whenever the skid  |                        |         |
|      |          | packets then start one cycle       | buffer holds a beat it cannot  |                        |         |
|      |          | apart, and a lookup takes the      | pass on (specification 3.1).   |                        |         |
|      |          | cycle of the bucket macros that    |                                |                        |         |
|      |          | belongs to the update engine.      |                                |                        |         |
+------+----------+------------------------------------+--------------------------------+------------------------+---------+
| DR-2 | serious  | 1,024 creates with random TEIDs    | Three 35-bit entries per word  | test=cp, which creates | test    |
|      |          | into two ways of 256 buckets of    | from an invertible hash per    | 1,024 random tunnels   | planned |
|      |          | two entries gave the first         | way (1,536 slots) and a        | and looks each one up, |         |
|      |          | rejection at a median of about 440 | 16-entry stash in flops.       | with the stash peak    |         |
|      |          | tunnels, and 118 to 165 rejections | Modelled fills of 1,024        | and rejections from    |         |
|      |          | in every trial.                    | tunnels then rejected none,    | the reference model    |         |
|      |          |                                    | with a stash peak of 13        |                        |         |
|      |          |                                    | (specification 4.3).           |                        |         |
+------+----------+------------------------------------+--------------------------------+------------------------+---------+
| DR-3 | serious  | The record write came two cycles   | Reads on even cycles, writes   | test=records, with     | test    |
|      |          | after its read, on a read slot, so | on odd cycles three cycles     | back-to-back packets   | planned |
|      |          | back-to-back packets of one        | after the read, forwarding of  | of one subscriber and  |         |
|      |          | subscriber at cycles 0 and 2       | the word in flight, and        | of two subscribers of  |         |
|      |          | collided and the update rate       | register reads that displace   | one word, register     |         |
|      |          | halved.                            | an update into the queue       | reads in between, and  |         |
|      |          |                                    | (specification 4.4).           | exact counts           |         |
+------+----------+------------------------------------+--------------------------------+------------------------+---------+
| DR-4 | serious  | In R200 a core reset alone moved   | A reset of one domain alone    | test=resets in R400    | test    |
|      |          | the core to pll_a while the        | keeps the rate. The switch     | and R200, with an      | planned |
|      |          | neighbours stayed on pll_b, so     | returns to pll_a only on the   | access in the first    |         |
|      |          | every beat after it crossed        | power-on reset, with both PLLs | cycle after each       |         |
|      |          | asynchronous clocks. With pll_a    | running. RATE_SEL reads return | reset, and test=r200   |         |
|      |          | stopped, the core clock never      | the switch state               |                        |         |
|      |          | restarted and the reset never      | (specification 5.2 and 6.2).   |                        |         |
|      |          | acted.                             |                                |                        |         |
+------+----------+------------------------------------+--------------------------------+------------------------+---------+
| DR-5 | serious  | With the replay merged at the      | Fragments stop at the store    | test=mixed, which      | test    |
|      |          | ingress every fragment crossed the | point, and the replay          | reports the reassembly | planned |
|      |          | merge twice. Half line rate of     | re-enters below it with its    | rate, and test=frag    |         |
|      |          | 1,514-byte fragments with 70-byte  | own concatenation. The first   |                        |         |
|      |          | frames in the other half needed    | outer fragment is parsed in    |                        |         |
|      |          | 1.12 beats per cycle there, and    | full on arrival (specification |                        |         |
|      |          | 130-byte fragments 1.28.           | 3.4 and 7.2).                  |                        |         |
+------+----------+------------------------------------+--------------------------------+------------------------+---------+
| DR-6 | serious  | The switch and scan mux had 70 ps, | SLVT switch and scan mux at    | The CTS trial before   | test    |
|      |          | but an ICG, an OR and a mux take   | the pins, root at the north    | RTL freeze, and        | planned |
|      |          | 81 ps in SLVT and 99 ps in LVT at  | end of the central gap, and a  | insertion delay and    |         |
|      |          | SS. With 260 to 300 ps for the     | split of 75 + 240 + 17 + 18 ps | skew per mode at SS    |         |
|      |          | tree of a flat ASAP7 block of this | (specification 8.2 and 9.6).   | and FF on the final    |         |
|      |          | size, insertion came to 335 to 392 |                                | layout                 |         |
|      |          | ps against 350. A root above the   |                                |                        |         |
|      |          | logic band put the farthest sink   |                                |                        |         |
|      |          | 328 um from the pins.              |                                |                        |         |
+------+----------+------------------------------------+--------------------------------+------------------------+---------+
| DR-7 | minor    | The MAC flags an error on the      | MAC_ERROR is valid on tlast    | test=frag with errored | test    |
|      |          | tlast beat, after the first beats  | only, errored packets are not  | fragments, and         | planned |
|      |          | of a long packet have left, so     | counted, and a context that    | test=records with      |         |
|      |          | TUSER cannot carry it on every     | takes an errored piece is      | errored G-PDUs         |         |
|      |          | beat. An errored fragment was also | replayed piece by piece        |                        |         |
|      |          | reassembled into a datagram marked | (interface specification 5.3   |                        |         |
|      |          | good.                              | and 5.4).                      |                        |         |
+------+----------+------------------------------------+--------------------------------+------------------------+---------+
| DR-8 | minor    | The macro row (207.8 um) fits the  | The channels and the central   | The floorplan check in | test    |
|      |          | 212.4 um core by 4.6 um, and an    | gap shrink to the 14 um        | CI against the frozen  | planned |
|      |          | outline frozen from less than      | minimum, a row of 203.8 um     | outline                |         |
|      |          | 6,690 um2 of standard cells is     | (specification 9.2).           |                        |         |
|      |          | narrower than the row.             |                                |                        |         |
+------+----------+------------------------------------+--------------------------------+------------------------+---------+


2 Second review
===============

A second review of the corrected plan found the six cases listed below. Each
is given with the rule that the specifications now state.

+------+----------------------------------------+----------------------------------------+----------------------+---------+
| ID   | Failing case                           | Rule now stated                        | Covered by           | Status  |
+======+========================================+========================================+======================+=========+
| SR-1 | Under tunnel turnover, creates that    | When no event waits, the update engine | test=cp              | test    |
|      | find both buckets full go to the       | moves stash entries into their         |                      | planned |
|      | stash, and the slots that later        | buckets, directly or by moving one     |                      |         |
|      | deletes free are not refilled from it. | resident entry to its other bucket     |                      |         |
|      | The stash fills and creates are        | first. An event waits at most one move |                      |         |
|      | rejected while the buckets have room.  | step (specification 3.6).              |                      |         |
+------+----------------------------------------+----------------------------------------+----------------------+---------+
| SR-2 | A create of a TEID already present     | A create searches both buckets and the | test=cp              | test    |
|      | added a second entry with another      | stash first, and replaces the          |                      | planned |
|      | subscriber. A lookup then ORed two     | subscriber of a TEID already present   |                      |         |
|      | subscriber fields, and a delete left   | in place (interface specification      |                      |         |
|      | one entry behind.                      | 6.2).                                  |                      |         |
+------+----------------------------------------+----------------------------------------+----------------------+---------+
| SR-3 | REC_LO and REC_HI read at different    | A read of REC_LO captures all 64 bits  | test=records         | test    |
|      | times can straddle an update that      | of the record in a holding register,   |                      | planned |
|      | carries into bit 32, so the byte count | and REC_HI reads from it (interface    |                      |         |
|      | read is off by 2^32.                   | specification 7.5).                    |                      |         |
+------+----------------------------------------+----------------------------------------+----------------------+---------+
| SR-4 | A replayed datagram could start at the | The spacing rule is applied again at   | test=replay and      | test    |
|      | merge in the cycle after a one-beat    | the merge output (specification 3.4).  | test=spacing         | planned |
|      | packet, so two packets started one     |                                        |                      |         |
|      | cycle apart below the merge.           |                                        |                      |         |
+------+----------------------------------------+----------------------------------------+----------------------+---------+
| SR-5 | A context that timed out while the     | No replay starts from the request      | test=r200 with       | test    |
|      | pipeline drained for a rate switch     | until RESUME, the switch waits for the | contexts open across | planned |
|      | started a replay, so the pipeline did  | pipeline to drain, and ready stays low | the switch, and      |         |
|      | not empty, or replay beats were in     | until RESUME (specification 5.5,       | test=replay          |         |
|      | flight when the clock switched.        | interface specification 8).            |                      |         |
+------+----------------------------------------+----------------------------------------+----------------------+---------+
| SR-6 | A core reset in the middle of a packet | The in-packet flags are reset only on  | test=resets and      | test    |
|      | made the ingress take the tail of the  | power-on. The ingress discards up to   | test=reset_len       | planned |
|      | frame for a new frame, and left the    | tlast, and the egress closes the open  |                      |         |
|      | analytics neighbour with a packet that | packet with a TRUNCATED beat           |                      |         |
|      | never ended.                           | (interface specification 9).           |                      |         |
+------+----------------------------------------+----------------------------------------+----------------------+---------+

The status column is updated as the runs that cover each row pass.
