=============================
Ishigaki-CAB: Table of Runs
=============================

Every run that decided something is listed below with the commit it was
made from. Slack is setup at the slow corner in mode ``func`` unless the
record says otherwise; "so" marks a figure of the sign-off command's own
extraction, the others are the flow's, and hold is the worst over the
modes. Area is the standard-cell area without the macros, of the
synthesized netlist at synthesis and of the final layout in a sign-off
run. Run R09 was built from the working tree on commit ecdf33c with an
earlier clock tree step, which its record describes. Run R12 was built
three times in the working tree; the row gives its last build, which is
the flow of commit 488e335, and its record gives the two before. Runs R14
and R15 are the metal-only ECO of release 1.2.1 on the layout of run R13,
so their placed cells are R13's, and the ECO's routing is incremental and
has no overflow figure. Run R21 lays ``ishigaki_cab`` out from the RTL
again, with the drain change, and run R22 the derivative; run R23 lays the
derivative out again with its snoop search copies pulled toward their
pins. Runs R16 and later marked e112 are the derivative
``ishigaki_cab_e112``, built from the working tree whose flow files are
those of the commit given; their "so" figures come from the sign-off
command's slack check alone. A dash means the
stage did not produce the figure or it was not
recorded.

===  =======  =========  =========  ========  ========  ==========  ========  ===  ==============  =============  =============================
Run  Commit   Entries    Stage      WNS (ps)  TNS (ns)  Hold (ps)   Overflow  DRC  Cells           Area (um2)     Record
===  =======  =========  =========  ========  ========  ==========  ========  ===  ==============  =============  =============================
R01  f57f5b1  128/96/64  synthesis  -125 est  -         -           -         -    110,852 (E128)  16,074 (E128)  ``r01_trial_synthesis.rst``
R02  f57f5b1  128        placement  -295.1    -24.32    -           -         -    124,048 placed  -              ``r02_placement_e128.rst``
R03  977cebc  112        GDS        +17.0     0         -0.69 FF    37        0    126,136 placed  -              ``r03_first_signoff.rst``
R04  6fbc30f  112        GDS        +8.0      0         +1.4 FF     20        0    119,775 placed  -              ``r04_route_e112.rst``
R05  b1cdb1a  112        sign-off   +9.2 so   0         +4.4 FF so  20        0    119,765 placed  -              ``r05_signoff_e112.rst``
R06  21c3cd5  112        sign-off   +2.7 so   0         +1.0 FF so  30        0    119,765 placed  19,399 so      ``r06_signoff_e112.rst``
R07  26299e2  48         sign-off   +8.8 so   0         +1.6 FF so  4         0    82,094 placed   13,746 so      ``r07_signoff_e48.rst``
R08  e0524b0  48         release    +10.1 so  0         +5.3 FF so  1         0    81,918 placed   13,791 so      ``r08_release_e48.rst``
R09  ecdf33c  48         route      +3.9      0         +3.3 FF     5         0    82,141 placed   13,847         ``r09_gated_first.rst``
R10  18401d9  48         route      +9.8      0         +4.9 FF     3         0    82,141 placed   13,898         ``r10_gated_full_rows.rst``
R11  53d2d71  48         release    +10.0 so  0         +4.3 FF so  3         0    82,141 placed   13,898 so      ``r11_release_gated.rst``
R12  488e335  48         route      +5.4      0         +4.5 FF     1         0    82,891 placed   -              ``r12_spares_first.rst``
R13  488e335  48         release    +9.9 so   0         +5.1 FF so  1         0    82,891 placed   13,884 so      ``r13_release_spares.rst``
R14  8c02446  48         ECO        +10.2 so  0         +5.2 FF so  -         0    82,891 placed   -              ``r14_eco_copy_off.rst``
R15  5fc8ea3  48         release    +10.2 so  0         +5.2 FF so  -         0    82,891 placed   13,884 so      ``r15_release_copy_off.rst``
R16  d046fee  112 e112   placement  -4.6      -0.01     -           -         -    122,682 placed  18,845         ``r16_e112_placement.rst``
R17  d046fee  112 e112   GDS        -3.2 so   -0.01 so  +8.0 FF so  19        0    122,682 placed  19,896         ``r17_e112_first_pass.rst``
R18  0ca0985  112 e112   sign-off   -3.2 so   -0.01 so  +8.0 FF so  19        0    122,682 placed  19,896 so      ``r18_e112_signoff_run.rst``
R19  3a92c3f  112 e112   GDS        +14.0 so  0 so      +4.2 FF so  83        0    121,817 placed  19,642 so      ``r19_e112_closure.rst``
R20  a0f1159  112 e112   release    +14.0 so  0 so      +4.2 FF so  83        0    121,817 placed  19,642 so      ``r20_e112_release.rst``
R21  d9ee705  48         sign-off   +15.6 so  0 so      +4.3 FF so  1         0    88,586 placed   13,828 so      ``r21_signoff.rst``
R22  d9ee705  112 e112   sign-off   +10.5 so  0 so      +5.7 FF so  36        0    129,888 placed  19,610 so      ``r22_e112_signoff.rst``
R23  c9d4b8f  112 e112   sign-off   +16.8 so  0 so      +4.6 FF so  35        0    130,630 placed  19,700 so      ``r23_e112_signoff.rst``
===  =======  =========  =========  ========  ========  ==========  ========  ===  ==============  =============  =============================
