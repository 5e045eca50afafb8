004: the flow checks on planted faults
======================================

The checks at the end of the global placement stage were run on copies of
the run 003 layout with faults planted by hand, to see each of them fail.

* An SDC with ``preset_n`` for ``presetn`` in the reset's hold false path,
  and the ``-max`` output delay of ``clean_q`` left out. The first try
  crashed the check (STA-0511), since it asked for the ports ``clean_q[*]``
  as pins; it now looks up ports first. Then::

      FLOW CHECK FAIL: sdc: [WARNING STA-0366] port 'preset_n' not found. Near it: presetn.
      FLOW CHECK FAIL: timing: unconstrained endpoint clean_q[0]
      ... 16 in all, one for each bit of clean_q

* History bank 0 unfixed and turned R90, and one cell's VDD pin
  disconnected::

      FLOW CHECK FAIL: macro: u_kernel.u_history.u_bank0.u_macro is PLACED, not fixed
      FLOW CHECK FAIL: macro: u_kernel.u_history.u_bank0.u_macro is turned R90; its M4 pins need R0, MY, MX or R180
      FLOW CHECK FAIL: supply: _070743_/VDD is unconnected
      FLOW CHECK FAIL: supply: 1 supply pins in all are unconnected

The turned bank overlapped no other macro, so the overlap test was not
exercised here. The floorplan check's own failure is in run 002.
