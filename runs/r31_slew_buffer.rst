.. ==========================================================================
.. r31_slew_buffer.rst  Timing ECO's slew session, probe on run r30's result
.. ==========================================================================

=========================================================
r31: a buffer at the macro pin over its slew limit
=========================================================

Run r28's sign-off failed ``electrical`` on one pin in every mode:
``u_line_buffer.g_macro[3].u_sram.u_macro/A_MEN`` at 0.657 ns of slew at
slow against 0.5952 ns (design review finding E-01). Run r30's hand-off
view at slow names the cause. The pin's driver, ``_212252_``, a size-1
``sg13g2_nor2b_1`` fed by the BIST launch register ``launch_en[3]``, rises
in 0.488 ns into 19 fF, and its wire takes the slew on to 0.651 ns at the
pin; the path has +5.124 ns of functional setup slack at the pin. Every
extraction of the repair stage read the pin at 0.63 to 0.66 ns against the
0.60 ns of the macro's Liberty view, while each ``repair_design`` pass
judged the net by the resizer's estimate, found no work, and left it (its
reports count 15 to 18 slew violators, with the 20% margin, after each
pass). The timing ECO then accepted a round with as many electrical
violators as its source had, three: this pin in three modes.

The change (commit fb637ff): the ECO's session ``flow/teco_slew.tcl``
reads a round's extraction in the main mode at both corners before any
edit, and gives each net's load pins over their slew limit one
``sg13g2_buf_2`` that drives them alone, beside the macro edge nearest to
them, where their setup slack is at least 0.5 ns; the round's repair and
routing sessions follow. A round is now a result only with no electrical
violator.

Probe r31 ran the session by a script of its own (not in the repository)
on run r30's round-2 database and extraction, in the clone of run r30 at
three threads: the ECO's reopen session, the slew session, the repair
stage's route session, one extraction a corner and its measure session,
without the ECO's repair sessions.

* The slew session named one pin, ``A_MEN`` at 0.651 ns, and buffered
  its net ``_129913_`` at (1228.7, 709.6) um, beside the macro's edge and
  some 63 um (x plus y) from the driver at (1271.5, 729.5) um. The records
  of runs r28 and r29 put the driver some 560 um from the macro: that is
  the distance to the macro's origin, not to the pin. The global router
  routed the two changed nets in 100 um.
* The route session found 1 cell new, 2 nets changed and 1 wire to
  remove; detailed routing took 9 min 12 s at three threads, and the
  antenna check found no net over the ratio.
* The extraction of the result read, at slow and fast (ns):

  ========= ===================== ==================== ================
  Mode      Setup slow / fast     Hold slow / fast     Slew, cap, fanout
  ========= ===================== ==================== ================
  func      +0.116 / +2.338       +0.177 / +0.050      0, 0, 0
  shift     +2.901 / +9.166       +0.214 / +0.050      0, 0, 0
  capture   +12.701 / +18.198     +0.214 / +0.050      0, 0, 0
  ========= ===================== ==================== ================

  Setup and hold are those of run r30's round 2 (``func`` +0.116 ns at
  slow, +0.050 ns at fast), and the three slew violators are gone.

What this run does not show: sign-off did not run on it, nor the own
checks; the ECO's repair sessions, which follow the slew session in a
round, did not run; and the clock-tree check was not run again, since the
change touches no clock net. The clean run that follows this record
(``make signoff`` of the head commit from an empty build folder) is the
test of the ECO as a whole.
