..
   ----------------------------------------------------------------------------
   r21_cancel.rst  Three runs of the override cancel
   ----------------------------------------------------------------------------

#####################################################################
r21  Three runs of the override cancel: the redirect as a late select
#####################################################################

Runs r21a, r21b and r21c are ``make signoff`` on clean clones of the
commits that mend the key handshake and add the override cancel (Section 7.3
of the Conness-BPU specification). Each was stopped, r21a and r21b after the
clock tree, r21c in its detailed route when its build machine was replaced.
Their build folders were not kept, so this record holds the figures that
were read from their reports while they ran. Every timing figure rests on
the typical-only SRAM views and is an estimate.

Cause
=====

A redirect in the ``ovr_`` cycle of its thread cancels the override's
restart request. ``redir_valid`` and ``redir_tid`` arrive 685 ps after the
port clock edge at SS, while the history words' clock gates, the meta
queue's cut and the rebuild window load at the end of the same cycle.

=====  =======  ==========================================  ===============
Run    Commit   How the cancel reaches its loads            Setup at SS
=====  =======  ==========================================  ===============
r21a   3248214  through ``request_valid`` into every user   -316.2 ps after the tree's repair
r21b   f0de43b  a separate ``request_cancel`` output        -180.4 ps after the tree's repair
r21c   6971feb  a kept select module, last gate before      -0.6 ps after the tree's repair,
                each load                                   -52.6 ps at global route
=====  =======  ==========================================  ===============

In r21a the rebuild window of the history took the cancel through its whole
enable decode. In r21b synthesis folded the cancel into the decode of the
history words' clock gates, whose enables are timed against the gate's
clock pin at about 197 ps, with the redirect referenced to the port clock at
425 ps. Commit 6971feb puts every select between the request and the
override's restart into ``bpu_late_select``, a module that synthesis keeps
(``SYNTH_MINIMUM_KEEP_SIZE`` 0), so the redirect passes one gate ahead of
each load.

r21c met setup after the tree within 1 ps. At global route its worst path
after repair was the loop from ``choice_low_q`` to a BTB address pin
(-52.6 ps, 132.5 ps of clock skew with a hold buffer on the path), with hold
-44.9 ps at FF. Its netlist, however, had grown from 44,419 to 46,735 cells,
because the select duplicated the next-state logic of every history bit, and
the floorplan derived a die of 199.584 x 124.740 um (24,896 um2) above the
specification's 24,466.9 um2.

Fix
===

Commit 4df742f selects the history's position decode, written bit and clear
once a thread and the enable and write strobe once a word, so the bits keep
their plain write-or-clear form, and the floorplan places the outline fixed at
RTL freeze (``DIE_OUTLINE``) whatever the netlist derives. Run r22 is the
whole run of that flow.
