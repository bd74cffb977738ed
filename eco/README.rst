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
- ``NAME.json`` is the design file of the ECO's sign-off, ``signoff/fomalhaut_icp_NAME.toml`` for the
  1.41 GHz part and ``signoff/fomalhaut_icp_1g5_NAME.toml`` for the 1.5 GHz grade, with the locked limits,
  a ``[frozen]`` table against the frozen layout and goals of no cell added, removed, moved or resized.

``make ECO=NAME signoff`` builds the frozen layout, checks it against the frozen release's manifest, patches
and routes it and signs it off. ``ECO=`` builds the frozen design alone.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - ECO
     - Release
     - Change
   * - ``flag``
     - 1.3, on 1.2
     - Status bit 56 flags a scan whose sums were clamped by saturation (``doc/interface.rst``, status
       word). Two spare flops and twelve spare gates.
