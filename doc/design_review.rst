Design review cases
===================

The architecture plan was reviewed twice. The first review's findings
(DR-1 to DR-13) and the cases that cover them are in the review table. The
second review worked six cases through the plan by reading it. Each case
below held for the plan as written; the table gives the failing case, its
severity, the rule that the specification now states, and the testbench
case that shows it.

======  ==============================  ========  ================================  ===============================
Case    Failing case in the plan        Severity  Rule in the design                Test
======  ==============================  ========  ================================  ===============================
R2-1    An abort before ``hi_close``    high      An aborted entry stays in ERROR   rev5_1_abort_before_close
        frees the entry while the host            and keeps dropping its host
        still sends; the rest of the              beats until its ``hi_close`` is
        update opens a partial update             accepted; only then does it
        that waits forever for deltas             free and report ABORT_DONE
        and blocks the host port
R2-2    An error during an egress       high      A started egress burst always     rev5_2_error_during_egress_burst
        burst leaves the burst short,             sends its four beats under its
        and the next stripe's beats               tags; no further burst of the
        complete it                               entry starts; the sent map in
                                                  the log tells firmware to
                                                  reissue as a full stripe
R2-3    A self-test starts with an      high      The test starts only with the     rev5_3_mbist_refused_update_open,
        update CLOSED and waiting for             lock table empty, the pipeline    rev5_3_mbist_refused_egress_held
        deltas, and destroys its                  and egress empty and the tag
        scratch without an error                  initialization over; otherwise
                                                  it is refused (MBIST_STAT
                                                  REFUSED)
R2-4    A delta read before the         medium    Interface contract: deltas are    rev5_4_deltas_read_after_close
        previous update's parity                  read only after their update's
        reached the drive carries                 ``hi_close`` is accepted, and a
        stale old parity                          read returns all parity sent
                                                  earlier on egress
R2-5    With fewer than five data       medium    Q flush reads take egress ahead   rev5_5_workload_every_data_drives
        drives, P rows passed from the            of a P row passed from the
        pipeline take the egress                  pipeline; P rows that could not
        cycles that Q flush reads                 pass are read in the P port's
        need, and full stripes fall to            free cycles; the workload runs
        727 beats per 1000 cycles                 at every ``DATA_DRIVES`` value
R2-6    A reset of one side of the TAP  high      The request and acknowledge are   dr6_rev5_6_rst_alone_after_mbist,
        crossing alone reads as a                 levels; the core starts only on   dr6_rev5_6_trst_alone_during_
        request or an answer                      a rising request it has seen      traffic
                                                  low since its reset, after its
                                                  synchronizer has filled
======  ==============================  ========  ================================  ===============================

Case R2-6 suggested keeping the toggles and synchronizers out of reset.
The design uses a level handshake instead, because unreset flip-flops
leave control outputs unknown in a four-state simulation after reset.
