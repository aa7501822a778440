.. ===========================================================================
.. release-9.rst : make signoff at 8882312, stopped at the partition's change
.. ===========================================================================

Run release-9: the partition's fill rules missing
=================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` started in a clean
worktree at commit ``8882312`` at 20:19, with the fill fix of run release-8
(``runs/release-8.rst``) and the release bars judged inside the target. Its
``build/`` held release 1.0 alone. It stopped 13 minutes in, at the
partition's metal-only change::

   Error: metal_eco.tcl, 261 couldn't open "/var/cache/talavera/r12/build/flow/rar_part/fill.json":
          no such file or directory

``metal_eco.tcl`` now reads the fill rules, and the partition's copy of them
(``build/flow/rar_part/fill.json``, without TopMetal2) is made by its own
make rule, which the change did not name as a prerequisite. Release-8 had
not read the file, and the trials ran where it existed. From ``b8af0d1`` the
change waits for it. Run release-10 then ran at ``b8af0d1``.
