tile-03: synthesis frontend
===========================

Synthesis of ``bgo_tile`` stopped in the stock read_verilog frontend once the
leading-zero counter landed with references into generate scopes::

   rtl/bgo_lzc.sv:25: ERROR: Failed to detect width of signal access `\g_level[0].position'!
   make[2]: *** [/opt/orfs/flow/Makefile:273: do-yosys-canonicalize] Error 1

The RTL is legal SystemVerilog, and the slang frontend, which the installed Yosys
carries as a plugin, reads it. Both levels now synthesize with
``SYNTH_HDL_FRONTEND = slang`` and ``YOSYS_FLAGS = -v 3 -m slang``. The next tile
run (tile-04) read the whole tile with it, and the top (top-01) followed.

Module and instance names are kept as before (``g_lane[0].u_lane``, ``u_regfile``),
so the placement and the floorplan check needed no change. No other frontend
difference was looked for.
