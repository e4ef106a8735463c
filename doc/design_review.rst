Design review cases
===================

The architecture plan was reviewed twice. The first review's findings
(DR-1 to DR-13) and the cases that cover them are in the review table. The
second review worked six cases through the plan by reading it. Each case
below held for the plan as written; the table gives the failing case, its
severity, the rule that the specification now states, and the testbench
case that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - Case
     - Failing case in the plan
     - Severity
     - Rule in the design
     - Test
   * - R2-1
     - An abort before hi_close frees the entry while the host still sends; the rest of the update opens a partial update that waits forever for deltas and blocks the host port.
     - high
     - An aborted entry stays in ERROR and keeps dropping its host beats until its hi_close is accepted; only then does it free and report ABORT_DONE.
     - rev5_1_abort_before_close
   * - R2-2
     - An error during an egress burst leaves the burst short, and the next stripe's beats complete it.
     - high
     - A burst on the egress port, and at most one burst already queued, always send their four beats under their tags; no further burst of the entry starts; the sent map in the log tells firmware to reissue as a full stripe.
     - rev5_2_error_during_egress_burst
   * - R2-3
     - A self-test starts with an update CLOSED and waiting for deltas, and destroys its scratch without an error.
     - high
     - The test starts only with the lock table empty, the pipeline and egress empty and the tag initialization over; otherwise it is refused (MBIST_STAT REFUSED).
     - rev5_3_mbist_refused_update_open, rev5_3_mbist_refused_egress_held
   * - R2-4
     - A delta read before the previous update's parity reached the drive carries stale old parity.
     - medium
     - Interface contract: deltas are read only after their update's hi_close is accepted, and a read returns all parity sent earlier on egress.
     - rev5_4_deltas_read_after_close
   * - R2-5
     - With fewer than five data drives, P rows passed from the pipeline take the egress cycles that Q flush reads need, and full stripes fall to 727 beats per 1000 cycles.
     - medium
     - Q flush reads take egress ahead of a P row passed from the pipeline; P rows that could not pass are read in the P port's free cycles; the workload runs at every DATA_DRIVES value.
     - rev5_5_workload_every_data_drives
   * - R2-6
     - A reset of one side of the TAP crossing alone reads as a request or an answer.
     - high
     - The request and acknowledge are levels; the core starts only on a rising request it has seen low since its reset, after its synchronizer has filled.
     - dr6_rev5_6_rst_alone_after_mbist, dr6_rev5_6_trst_alone_during_traffic, dr6_trst_alone_tck_stopped_after_mbist

Case R2-6 suggested keeping the toggles and synchronizers out of reset.
The design uses a level handshake instead, because unreset flip-flops
leave control outputs unknown in a four-state simulation after reset.

Review of the held outline and the changed lock rule
----------------------------------------------------

The floorplan of commit 37fe9b2 (the outline held by the locked limits, the
80 um corridor, the 240 um south band and the wider channel B) and the lock
rule of commit 87b5035 (a burst of an update in ERROR waits on overlap and
joins its entry's footprint) were reviewed by reading the requirements, the
floorplan document and the lock and model sections of the specification
only. The table gives each case that the review worked through, its
severity, what was done, and the check or run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Check or run
   * - R3R-1
     - The held core leaves 1,154 um2 of cell area below 56% against the reference layout's 1,156,040 um2.
     - medium
     - The reference area includes the spare cells. The final layout is measured, and a miss stays on the pending list; ``N_OPEN`` stays at 8, the value the sizing rule gives.
     - ``make measure`` (utilization on the final layout)
   * - R3R-2
     - Rows stand 1.21 to 2.52 um from the back edges of slice 3 and tag way 3, below the 3.2 um of NBL.c.
     - medium
     - Rows are cut within 3.2 um above and below a macro as well as beside it; the floorplan check tests all four edges.
     - ``make check-floorplan``; DRC of the filled GDS (NW.b1, NBL.c, NBL.d)
   * - R3R-3
     - The Metal5 strap phase gives P_1 and P_3 fewer full crossings of their supply pins than P_0 and P_2 (32 PDN-0110 on P_1).
     - medium
     - Open: straps phased per macro pin band. The current density is measured on the final layout.
     - pdn stage warnings; ``make measure`` (current density)
   * - R3R-4
     - Horizontal chip straps of the bus width over the two tap buses would stand exactly 5.0 um apart, the TM2.bR limit.
     - medium
     - The integration notes give the strips and the strap widths that keep TM2.bR; the block itself has no TopMetal2 wire.
     - doc/integration.rst; ``flow/scripts/check_tm2_br.py`` on the final GDS
   * - R3R-5
     - Setup fails at placement between the two ingress skid buffers, 1.8 mm apart, and on the ctl_clk to core_clk configuration paths.
     - medium
     - Head pointer copies in the skid buffer (commit 3620db7); tree repair with chains of rebuffer cells taken out; the crossing paths stay timed, and the lock table registers the control port commands and ``DATA_DRIVES`` on core_clk before they reach its entries (db3109a). The lock check through both skid buffers stays the worst path at global route (-0.382 ns); a second drive-read skid buffer beside the arbiter, the beat data read at c2 and the tag result registered in ``spc_tag`` were tried and taken out again (runs cts_20 to grt_25).
     - sign-off slack, all modes and corners
   * - R3R-6
     - The floorplan document gives no clock plan.
     - medium
     - None needed in the floorplan: the clock structure, the macro lead and the ctl_clk match are specified in the flow document.
     - ``make measure`` (macro lead, ctl_clk match)
   * - R3R-7
     - The probe of one overflowing edge was run on an earlier placement without the tree.
     - medium
     - The stage's global route after the tree is recorded as its own run.
     - runs/route.rst (global route of the final layout)
   * - R3R-8
     - ``hi_data[127:96]`` enter at channel B's level while slice 3's logic sits in the south band.
     - low
     - Bits 96 to 127 enter the west edge in the south band; the pin check follows.
     - ``make check-floorplan``
   * - R3R-9
     - The lock table row read literally makes an update in ERROR wait on its own unclosed entry.
     - low
     - The table states that the stripe's own unclosed entry is never tested for overlap.
     - doc/spec.rst; run ``test=errors``
   * - R3R-10
     - A hold of every output of a stripe with an entry in ERROR would deadlock an earlier update of the stripe under the new rule.
     - medium
     - None needed in the design: the hold is per update (slot), so the earlier update flushes. The specification states it.
     - run ``test=errors`` (model_error_join_deltas_dropped)
   * - R3R-11
     - Drive-read progress while a host header waits is neither specified nor checked by the models.
     - low
     - A progress property in the models, and the arbiter rule stated in the specification.
     - ``make model``
   * - R3R-12
     - The model symbols never put two data symbols in one row.
     - low
     - Symbol 1 of the models moves to row 0.
     - ``make model``
   * - R3R-13
     - An update aborted before its close frees at the close, and its deltas could then stray.
     - low
     - None needed in the design: the interface sends no delta for an update aborted before its close, and firmware aborts only after the drive channels returned every read of the update.
     - doc/interface.rst
   * - R3R-14
     - Pin ranges end 0.31 um outside channel A.
     - none
     - None needed: the pins themselves lie inside the channel.
     - ``make check-floorplan``
   * - R3R-15
     - An outer-rail TopMetal1 strap ends 3 um from the inner bus.
     - none
     - None needed: the wide-line rule applies to lines side by side over 50 um, not to a strap end.
     - DRC of the filled GDS
