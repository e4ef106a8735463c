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
     - dr6_rev5_6_rst_alone_after_mbist, dr6_rev5_6_trst_alone_during_traffic

Case R2-6 suggested keeping the toggles and synchronizers out of reset.
The design uses a level handshake instead, because unreset flip-flops
leave control outputs unknown in a four-state simulation after reset.
