ECOs
====

A functional change after a release is made here as an ECO on the frozen design. The frozen RTL, tests and
layout scripts stay as they are, so make rebuilds the released database from them, and the ECO changes a
copy of the sources and the routed layout only.

For an ECO named ``NAME``:

- ``NAME.patch`` changes the RTL, the model, the cases and the testbenches. ``make eco-source`` applies it
  with ``patch -p1`` to a copy of ``rtl``, ``tb``, ``model`` and ``tests`` in ``build/eco/NAME``, which
  synthesis (``make eco-synth``), the benches and the sign-off read.
- ``NAME.tcl`` makes the same change on the frozen layout, in the patch language of ``flow/patch.tcl``:
  nets of the frozen database to tap, spare cells to connect, pins to move. Only connections change.
- ``NAME.json`` is the design file of the ECO's sign-off, ``signoff/LEVEL_NAME.toml``, where ``LEVEL`` is
  ``fomalhaut_icp`` for the 1.41 GHz part, ``fomalhaut_icp_1g5`` for the 1.5 GHz grade and
  ``fomalhaut_icp_l5`` for the five-lane derivative, with the locked limits, a ``[frozen]`` table against the
  frozen layout and goals of no cell added, removed, moved or resized.

``make ECO=NAME signoff`` (with ``GRADE=1g5`` or ``DERIVATIVE=l5`` for the other levels) builds the frozen
layout, checks it against the frozen release's manifest, patches and routes it and signs it off. ``ECO=``
builds the frozen design alone. Every file name of the frozen layout and of the ECO's netlist comes from the
top's name (``fomalhaut_icp`` for both grades, ``fomalhaut_icp_l5`` for the derivative).

The frozen database of each level is its signed-off release, and ``BASE_MANIFEST`` in the Makefile names
that release's hand-off manifest:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Level
     - Release
     - Manifest
   * - 1.41 GHz part, ``fomalhaut_icp``
     - 1.5 (run 21)
     - ``runs/r21_handoff_manifest.txt``
   * - 1.5 GHz grade, ``fomalhaut_icp_1g5``
     - 1.5 (run 22)
     - ``runs/r22_handoff_manifest.txt``
   * - Derivative, ``fomalhaut_icp_l5``
     - 1.6 (run 26)
     - ``runs/r26_handoff_manifest.txt``

``make base-check`` rebuilds the level's layout and compares its synthesized netlist and final DEF with the
manifest's checksums; ``make base-check-selftest`` must see that comparison fail against a copy of the
manifest with one digit of the DEF's checksum changed. Both run without an ECO named; CI runs them for the
1.41 GHz part, and an ECO's ``eco-checks`` runs them first.

Release 1.3 was the first such ECO (``flag``): status bit 56 made on release 1.2's spare cells with two
spare flops and twelve spare gates. Release 1.4 and later have the flag in their RTL, so the current layout
no longer needs it. Its patch, patch script, design files and sign-off configurations stay in
``release_1.3_flag/``, outside the build and CI. They run at commit e740715, where they stand as
``eco/flag.*`` and ``signoff/fomalhaut_icp_flag.toml`` and ``signoff/fomalhaut_icp_1g5_flag.toml``, and
``make signoff`` and ``make grade-1g5`` there build release 1.3.
