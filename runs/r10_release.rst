=====================================
Run 10: release 1.1 from fresh clones
=====================================

Release 1.1 is the database pair of commit bde452b. Later commits change only
documents and run records, so they keep that source commit, and ``make`` in a
fresh clone of any of them must rebuild the same databases and write the same
manifests as runs 8 and 9. Run 10 did so for both grades, each in a fresh
clone beside the lock, with an empty ``HOME`` and eight threads, as a new user
would.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - 
     - 1.5 GHz grade
     - 1.41 GHz part
   * - Clone
     - commit 8643723
     - commit b55ffd4
   * - Command
     - ``make grade-1g5``
     - ``make signoff``
   * - Time
     - 26 minutes
     - 25 minutes
   * - Verdict
     - SIGNOFF PASS, 29 groups, lock and record included
     - SIGNOFF PASS, 29 groups, lock and record included
   * - Figures
     - setup +11.8 ps, hold +6.5 ps, 127.7 mW, as recorded
     - setup +17.5 ps, hold +7.0 ps, 122.4 mW, as recorded
   * - Project checks and self-tests
     - all passed
     - all passed
   * - Manifest
     - equal byte for byte to ``r08_handoff_manifest.txt``
     - equal byte for byte to ``r09_handoff_manifest.txt``

The grade's run::

    PASS  lock         3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       20 of 20 items passed
    figures: ... power_mw=127.72 period_ns=0.666 setup_slack_ns=0.011789 hold_slack_ns=0.006474
    SIGNOFF PASS fomalhaut_icp_1g5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.41 GHz part's run::

    PASS  lock         3 of 3 items passed
    PASS  record       20 of 20 items passed
    figures: ... power_mw=122.4 period_ns=0.709 setup_slack_ns=0.017471 hold_slack_ns=0.007016
    SIGNOFF PASS fomalhaut_icp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In the 1.41 GHz part's clone, ``make abstract-compare`` then built the grade
as well and found both LEF abstracts equal (SHA-256 ``ba60e89e…``), and its
self-test failed the comparison on a copy with ``sum_tvalid`` moved by one M4
track, as it must.

CI (``.ci/run`` with an empty ``HOME``, four threads, beside the part's run)
passed in a fresh clone of b55ffd4 in 14 minutes.

Failed or not checked
=====================

Both runs passed with the notes of runs 8 and 9, whose records list each with
its cover. The lock and record groups, which had nothing to compare in the
recording runs, passed here. Nothing else was compared between the clones
than the manifests and the recorded figures.
