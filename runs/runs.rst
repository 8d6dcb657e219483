=============================
Ishigaki-CAB: Table of Runs
=============================

Every run that decided something is listed below with the commit it was
made from. Slack is setup at the slow corner in mode ``func`` unless the
record says otherwise. A dash means the stage did not produce the figure.

=====  ========  =========  ===========  ========  ==========  ==========  ========  =====  ==============  =============================
Run    Commit    Entries    Stage        WNS (ps)  TNS (ns)    Hold (ps)   Overflow  DRC    Cells           Record
=====  ========  =========  ===========  ========  ==========  ==========  ========  =====  ==============  =============================
R01    f57f5b1   128/96/64  synthesis    -125 est  -           -           -         -      110,852 (E128)  ``r01_trial_synthesis.rst``
R02    f57f5b1   128        placement    -295.1    -24.32      -           -         -      124,048 placed  ``r02_placement_e128.rst``
=====  ========  =========  ===========  ========  ==========  ==========  ========  =====  ==============  =============================
