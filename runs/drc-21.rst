drc-21: the 24 drawn seeds on the release 2.1 GDS
=================================================

Sign-off's drc check runs the kit's deck on 46 windows of the die, drawn by the run's seed. Run
signoff-21 drew its own 46 and ran clean, as did seeds 24, 71, 6 and 25 before the release. The
other 20 seeds of ``DRC_SEEDS`` were run on the same GDS (sha256 ``5ae3b951...``, which the
E/W die of release 3.0 keeps byte for byte) in a clone of commit ``a59afff`` with signoff-21's
build folder, four seeds side by side at three jobs each::

    make -k -j 4 drc-seed-65 drc-seed-30 ... drc-seed-61 DRC_SEED_JOBS=3 PNR_CPUS=0-11
    make drc-coverage

Every one of the 25 runs passed with no violation, in about 10 minutes a seed. Together they drew
208 of the die's 228 tiles, not the 216 that the screen of seeds 2 to 101 found on release 2.0's
layout, so the windows that a seed draws depend on the layout as well as the seed. The coverage
check therefore still fails::

    drc_windows: all runs: 208 of 228 tiles drawn
    drc_windows: never drawn: 0,0 0,3 0,7 0,11 0,12 1,0 1,1 3,13 9,0 10,1 10,16 10,17 10,18 11,3 11,6 11,7 11,9 11,13 11,14 11,17
    FAIL 20 tiles never drawn

Eighteen of the 20 tiles are in the two outer tile columns at each side, over and beside the outer
macro columns, and the other two are tiles 9,0 and 3,13. They stay listed under ``drc-coverage`` in the pending
list; no run of sign-off's drc check has covered them.

=====================  ======================  ==============================
Runs                   Before (signoff-21)     After (drc-21)
=====================  ======================  ==============================
seeds run clean        whole run, 4 of 24      whole run, 24 of 24
tiles drawn            not counted             208 of 228
violations             0                       0
=====================  ======================  ==============================
