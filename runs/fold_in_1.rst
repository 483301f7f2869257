Fold-in 1
=========

Release 1.3 carried SERIAL as a patch to release 1.2's RTL, model, bench and ``design.json``, applied
to a copy in the build folder. The sources now take that change, before any other. This record
shows that they equal release 1.3's patched copy.

Commands run, on a clean checkout of tag v1.3 (29a0575) in its own folder, and in this repository
after the patch was applied to ``rtl/`` and ``design.json`` (``tb/`` had taken the patched bench
already)::

    make eco-sources                       # in the v1.3 checkout: build/eco/src
    diff -r V13/build/eco/src/rtl rtl      # no output
    diff -r V13/build/eco/src/tb tb        # no output
    diff V13/build/eco/src/design.json design.json

Result:

- ``rtl/``: equal, all 21 files (no output from diff).
- ``tb/``: equal, the 3 bench files that the patch changes and the slice monitor (no output).
- ``design.json``: only the paths differ. The copy names its files under ``build/eco/src/``
  (21 RTL files, 3 bench files and the model); these name ``rtl/`` and ``tb/``. Runs, plusargs
  and every other field are equal, so the bench keeps release 1.3's 12 runs.

The SERIAL multicycle path, which the ECO variant's sign-off read from a file of its own, is now
part of the unit's functional constraints (section SERIAL), so that synthesis, layout and sign-off
of the base flow all read it.

Retired with the ECO variant, as the earlier trial was: the patch, the script that applied it,
the edit script, the variant's endpoint list, its sign-off configuration, the ECO record script
and their make targets (eco-sources, synth-eco, sim-eco, check-four-state-eco, check-slices-eco,
eco-record, signoff-eco). Their records stay in runs/ (route_unit_serial_1, eco_record_1,
signoff_serial_1, release_4) and tag v1.3 keeps the files. The ECO stage (the ``eco_rules`` of
the Makefile and its Tcl) stays for the next change, and now fails at once when no edit script is
named.
