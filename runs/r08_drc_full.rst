.. ============================================================================
.. r08_drc_full.rst
.. The drc check with the kit's extra rules
.. ============================================================================

=====================================
R8: DRC with the Kit's Extra Rules
=====================================

Whole sign-off runs leave the kit's extra DRC rules out, as a release does
above 10,000 cells, because they take most of an hour on this die. They were
run once on the routed layout that R8 rebuilt from the R7 commit, with the
drc check alone and a copy of the sign-off configuration that turns them on
(``make drc-full``, which writes that copy into the build folder)::

    signoff run build/drc_full/chaves_mpr.toml -j 4 --only drc --out ...

The check took 3,705 s (62 minutes) and passed. It ran 862 KLayout rules, the
main deck's front-end, back-end and well rules and six parts of the extra
rules, and none of the nine rule databases holds a marker. The GDS matched the
database in every wire and cell. ``r08_drc_full.txt`` holds the verdict lines
and the GDS checksum.

Nothing was fixed, since nothing was found. Two things were not checked. The
SRAMs are the kit's black boxes, checked at their pins and against the
metal around them but not inside, and the density rules need fill, which the
block leaves to the chip. The extra rules ran again on the release layout of
R10, with the same result (``r10_r11_release.rst``).
