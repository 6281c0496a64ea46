.. ============================================================================
.. r014_flag_negative.rst  --  flag trial against A's unpatched RTL
.. ============================================================================

==========================================
R-014 Flag Trial against A's RTL, Decided
==========================================

1 Run
=====

The flag trial of R-010 proves the copy of A's final netlist with the
``DEPTH`` flag on spares equivalent to the RTL with the flag patch, but its
comparison with A's unpatched RTL had ended undecided. The job held both
resets high, and the ring's state machine is reset only by ``ring_rst_n``,
so the reference's ring stayed unknown and no port could show a difference.
With ``ring_rst_n`` left free, ``rst_n`` held high and the ring held to reads
of addresses 0x00 and 0x01, the flag keeps a power-up value of 1 and the
ring reads it. Two runs on commit 3c7e730 settled it.

===================================== ============================== =======
Candidate against A's RTL             Verdict                        Time
===================================== ============================== =======
Trial copy with the flag              NOT-EQUIVALENT at              89 s
                                      ``ring_out[2]``, exit 1
Same copy with the flag left unread   EQUIVALENT, exit 0             34 s
(D of ``answer_data[18]`` on its old
net)
===================================== ============================== =======

The two copies differ only at the D pin of ``answer_data[18]``, so the
difference comes from the flag's read path. ``make b-sticky-trial-unpatched``
now runs the first job and passes only on exit 1 (152 s at 4 threads), and
``make signoff`` runs it as an own check. The difference is shown from a
power-up state, not from reset. From reset it needs 49 links to one output
and a ring read across both clocks, which ``make b-sticky-read`` shows at the
ports. The release run R-013 was made before this check joined
``make signoff``.

2 Sign-off Again
================

``make signoff VERIFY_THREADS=8 SIGNOFF_FLAGS=--release`` was then run on a
clean clone of commit 20af5da, with this check among the own checks. Both
levels ended ``SIGNOFF PASS`` with the release bars (A 29 passed, B 30
passed), all twenty own checks passed, ``b_sticky_unpatched`` included, and
the run took 41 minutes. The final DEF and netlists of A and B are byte for
byte those of R-013, so every figure of R-013 holds.
