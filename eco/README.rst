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

Release 1.3 was the first such ECO (``flag``): status bit 56 made on release 1.2's spare cells with two
spare flops and twelve spare gates. Release 1.4 has the flag in its RTL, so its patch, patch script and
sign-off configurations are no longer here; they are at the commit of release 1.3, from which that release
builds (README). The next ECO patches release 1.4's layout, and ``BASE_MANIFEST`` in the Makefile names the
manifests of release 1.4 that its frozen layout must repeat.
