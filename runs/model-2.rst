============================================================
model-2: protocol models on the release 2.0 commit
============================================================

``make model -j2`` ran in the build of run route-9 (clean clone of commit
8e0e8cc) in 4 min 20 s and ended with exit 0, every run as expected. The
protocol models read no RTL and are unchanged since run model-1; this run
shows that they still build and give the same verdicts on the commit of
release 2.0.

==================================== ============ ==================================
run                                  states       outcome
==================================== ============ ==================================
messages                             918,076      pass
messages_bind                        3,828,276    pass
messages_zero_enable                 1,519,052    pass
bank_pipe                            3,218,306    pass
messages_no_release_order            864          fails, as expected
messages_no_register_order           31,882       fails, as expected
messages_no_late_fence               67,889       fails, as expected
messages_zero_enable_writes          19,178       ownership fails, as expected
messages_zero_enable_early_complete  5,929        data fails, as expected
bank_pipe_no_bypass                  292          data fails, as expected
bank_pipe_no_fence                   280,436      order fails, as expected
==================================== ============ ==================================

The passing runs explored the same number of states as in model-1. The
fault runs stopped at their first failed assertion after a different
number of states than model-1 listed for the two zero-enable faults
(25,249 and 1,885 there), with the same failed property as there. Why the
counts differ was not examined; the make target judges only the property
that fails.
