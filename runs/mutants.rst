Mutant survivors of both levels
===============================

The mutants check of ``signoff`` left four survivors at the top and five at
the tile. This record gives each one's verdict: a new test that catches it,
or an argument that no sequence at the block's ports can show it.

Runs
----

Each level's mutants check ran with its own output folder (OUT, outside the
build folder), before and after the
new tests, with the two levels in parallel at ``-j 4`` each::

   signoff run signoff/bgo_top.toml --only mutants --out OUT/top -j 4
   signoff run signoff/bgo_tile.toml --only mutants --out OUT/tile -j 4

Below, the ``PASS`` and ``note:`` lines are the command's output, and the
``all`` and ``control`` lines the two items of ``report.json``; the time after
each level is the command's wall time.

Before (RTL and benches as at commit ``ea4545b``). Top, in 843 s::

   PASS  mutants      2 of 2 items passed, 839 s
   all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
   note: survivor 1 (all): rtl/bgo_clock_gate.sv:8: u_tile_6.g_lane[0].u_lane.u_fma.u_gate1.test_enable stuck at 0 at pin SE of u_tile_6.u_regfile.g_entry[8].u_gate.u_icg
   note: survivor 18 (all): rtl/bgo_sram_256x64.sv:10: u_mem_spmm_1.we stuck at 1 at pin we_in of u_mem_spmm_1.u_macro
   note: control: set aside by rule, without proof, and redrawn: 105. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   note: survivor 93 (control): rtl/bgo_factor.sv:981: '!ds_op' inverted, in the logic of u_factor.pivot_pending
   note: survivor 107 (control): rtl/bgo_ctrl.sv:255: u_cdc.win_valid inverted in 'win_valid & ~busy', in the logic of u_ctrl.win_wait

Tile, in 947 s::

   PASS  mutants      2 of 2 items passed, 946 s
   all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control  80 % (at least 70), 16 of 20 caught (6 others proved equivalent)
   note: survivor 16 (all): rtl/bgo_regfile.sv:47: 'write_addr[l] == 4'(e)' stuck at 0, in the logic of u_regfile.entry_next
   note: survivor 93 (control): rtl/bgo_lane.sv:47: 'kind == bgo_pkg::KIND_APPLY' stuck at 1, in the logic of g_lane[1].u_lane.skipped
   note: survivor 99 (control): rtl/bgo_regfile.sv:47: 'write_enable[l] && write_addr[l] == 4'(e)' stuck at 0 in 'if (write_enable[l] && write_addr[l] == 4'(e)) begin', in the logic of u_regfile.g_entry[10].u_gate.enable
   note: survivor 100 (control): rtl/bgo_regfile.sv:58: 'load_addr == 3'(e - X_BASE)' stuck at 1, in the logic of u_regfile.entry_enable
   note: survivor 103 (control): rtl/bgo_regfile.sv:58: u_regfile.load_enable stuck at 1 in 'load_enable && load_addr == 3'(e - X_BASE)', in the logic of u_regfile.entry_enable

After (the tests below). Top, in 890 s::

   PASS  mutants      2 of 2 items passed, 887 s
   all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
   note: survivor 18 (all): rtl/bgo_sram_256x64.sv:10: u_mem_spmm_1.we stuck at 1 at pin we_in of u_mem_spmm_1.u_macro
   note: control: set aside by rule, without proof, and redrawn: 105. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   note: survivor 93 (control): rtl/bgo_factor.sv:981: '!ds_op' inverted, in the logic of u_factor.pivot_pending
   note: survivor 107 (control): rtl/bgo_ctrl.sv:255: u_cdc.win_valid inverted in 'win_valid & ~busy', in the logic of u_ctrl.win_wait

Tile, in 637 s::

   PASS  mutants      2 of 2 items passed, 635 s
   all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (6 others proved equivalent)
   note: all: 96.7% by the design's own bench alone, which is what binds at a release
   note: control: 80.0% by the design's own bench alone, which is what binds at a release

So the top goes from 4 survivors to 3, and the tile from 5 to 0. The tile's
five are caught by a bench of the tile's own (below), which ``signoff`` counts
as an ``[[extra_bench]]``: it binds in every run except ``--release``, where the
tile stays at 29 of 30 and 16 of 20, both above their bars as before.

After the STATUS change (RTL and benches as at commit ``367aa31``, which moved
the lines of ``bgo_ctrl.sv`` by 33; coverage and mutants together, ``-j 5``),
the top keeps the same three survivors, and the new registers of
``bgo_ctrl`` (``busy_q``, ``reset_q1``, ``reset_q2``, ``status_busy``) were not
drawn::

   PASS  coverage     3 of 3 items passed, 42 s
   PASS  mutants      2 of 2 items passed, 391 s
   all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
   note: survivor 18 (all): rtl/bgo_sram_256x64.sv:10: u_mem_spmm_1.we stuck at 1 at pin we_in of u_mem_spmm_1.u_macro
   note: survivor 93 (control): rtl/bgo_factor.sv:981: '!ds_op' inverted, in the logic of u_factor.pivot_pending
   note: survivor 107 (control): rtl/bgo_ctrl.sv:288: u_cdc.win_valid inverted in 'win_valid & ~busy', in the logic of u_ctrl.win_wait

The sign-off of run top-24 (commit ``04807bf``, where the check's arming moved
the lines by 10 more) drew the same three survivors, the window wait's at
``rtl/bgo_ctrl.sv:298``, with 29 of 30 and 18 of 20 caught.

A mutant of those registers that makes the reported BUSY fall one cycle early
(``busy_q`` stuck at 0, say) would change no bench result, since the benches'
synchronizers all resolve in two edges and the assertion that holds the order
is left out of the mutants' RTL. Such a mutant would survive.

The bench check passes with the new tests at both levels
(``--only lock,design,bench``: top 16 of 16 items in 66 s, tile 15 of 15 in
68 s; with coverage at the top, lines 99.614 % and branches 99.293 %).

Caught
------

Top, survivor 1: test enable of one register file entry's clock gate
   ``bgo_clock_gate`` passes ``test_enable`` to the ICG's SE pin
   (``rtl/bgo_clock_gate.sv`` line 8), so while ``test_mode`` is high every
   gated register loads in every cycle. A register file entry that no lane
   writes then takes lane 0's result, since ``entry_next`` defaults to
   ``write_data[0]`` (``rtl/bgo_regfile.sv`` lines 43 to 51). The mutant keeps
   entry 8 of tile 6 holding instead.

   Test mode is therefore not functional mode with the gates open: the
   unmutated design computes wrong sums and hangs commands with an apply pass
   when ``test_mode`` is held high (see the miss below). What it keeps is that
   the eight tiles do the same as each other, since only ``tile_id`` tells
   them apart and a Gram pass does not use it. The ``special`` run now ends
   with ``own_test_mode`` (``tb/bgo_tb.sv``): a functional Gram pass of 8 rows
   whose W elements all hold one value (checked exactly), then three passes of
   the same rows with ``test_mode`` high for one ``clk`` cycle 19, 20 and 21
   cycles after the last W beat, each checked for eight equal columns of G.
   The pulse falls between the last write of lane 1's element 0 sum (entry 8)
   and the sum op that reads it. A sweep of one-cycle pulses from -60 to 40
   cycles found the mutant at 19 to 21 only (20 and 21, or 19 and 20, over
   seeds 1 to 7); windows of 4 to 12 cycles found it from a few earlier starts
   too. The unmutated design kept equal columns at every start and length
   tried (lengths 1, 2, 4, 6, 8 and 12). Caught by ``test=special``.

Tile, survivors 16, 93, 99, 100 and 103
   Through the top a lane writes only its own entries (lane l entries 8l to
   8l + 7), gram and sum ops carry term 0 (``rtl/bgo_feed.sv`` lines 460 and
   463), and ``ld_addr`` steps 0 to 7 once per factor step, moving only with
   ``ld_en``. The tile's design bench is the top's bench (``instance`` is
   ``dut.u_tile_0`` in ``designs/bgo_tile.json``), so it cannot drive the
   tile's ports. ``tb/bgo_tile_tb.sv`` drives them directly, from the tile's
   rules in the interface document, with small integers so that every result
   is exact: lane 1 writes entries 0 to 7 and lane 0 entries 8 to 15
   (survivors 16 and 99), then each lane accumulates on its own entries, and
   sum ops run on both lanes, all with a term field of 1 to 7 (survivor 93).
   X loads follow in order, then ``ld_addr`` passes all eight values twice with
   ``ld_en`` low and ``op_b`` changing (survivor 103), then loads in reverse
   order with eight different values (survivor 100), and apply ops of terms 0
   to 7 check the skip against ``tile_id``. It runs as ``+tile=0 +seed=1`` and
   ``+tile=5 +seed=2``, and passes at both lane counts, every ``tile_id`` and
   three random starts. All five are caught (``bgo_tile_tb.tile=5,seed=2`` in
   ``mutants.csv``).

Not caught: no port sequence shows them
---------------------------------------

A differential simulation backs each argument below: the mutated top and the
unmutated RTL (``signoff_unmutated`` from the check's folder) side by side on
the same inputs in a scratch build of the bench, every run of
``design.json``, every ``clk`` and ``hclk`` output compared in every cycle.
It found no difference for survivors 18, 93 and 107 (with the test-mode
pulses of ``test=special`` among the runs), and two for survivor 1 (the two
failing window reads of ``test=special``).

Top, survivor 18: SpMM staging macro 1 written at every access
   With ``we_in`` stuck at 1, ``u_mem_spmm_1`` also writes ``mem_wdata`` in
   every cycle that only reads it. In such a cycle ``mem1_addr`` is the read
   address (``rtl/bgo_stage.sv`` line 378), and the macro returns the old word
   (``tb/macros/fakeram_256x64.sv`` lines 14 to 18), so the read itself is
   unchanged. What changes is the stored word at an address just read.

   That word is never read again before it is written again. The feed reads
   every staged beat exactly once: a Gram row in one burst of four beats at its
   commit (``rtl/bgo_feed.sv`` lines 171 to 175, 515 to 518), an apply row beat
   b at term 2b (lines 340 to 342, 519 to 526), and in a SELF pass the same read
   serves V and W (line 226). A row is read only once all its beats are written
   in the current pass (``row_ready``, ``rtl/bgo_stage.sv`` line 258, with the
   counters cleared at ``pass_start``), and an address is written again only
   when the write pointer comes round to it (lines 236 and 246) or a new pass
   starts from 0. A write into macro 1 never shares a cycle with a read of it:
   it waits in the skid (``collision``, line 194). So every read finds the word
   that the last legal write left, as in the unmutated design.

   The macro's output after a write cycle (the old word, which the mutant has
   changed) reaches nothing in functional mode: ``read_data`` loads only in
   the cycle after a read (``read_pending``, lines 386 to 407) and picks the
   macro that was read (``read_macro``), and a write cycle of macro 1 is not a
   read of it. With ``test_mode`` high that gate is open, so ``read_data`` can
   take such a word. Test mode has no defined result, though, and the one
   property that the bench checks there, the equal columns of a Gram pass
   whose W words all hold one value, is not touched: every word written to the
   macro then holds that value too. So no test with a known result shows the
   mutant. ``signoff`` sets aside a RAM mutant that changes only unused reads;
   this one also changes stored words, so its rule does not apply.

Top, survivor 93: the pending-pivot flag cleared by the reciprocal
   The flag only holds off ``inv_valid = ds_recip && !ds_busy &&
   !pivot_pending`` (``rtl/bgo_factor.sv`` line 970). Line 981 clears it on a
   square-root start (``ds_start && !ds_op``); the mutant clears it on a
   reciprocal start instead (``ds_start && ds_op``, which is ``sqrt_done``,
   lines 868 and 967 to 968). Line 983 sets it on a pivot sent to the square
   root: ``f_root`` in S_ROOT (line 332) or the K_SQRT op of S_SCALE count 7
   (line 363).

   Each pivot runs set, square-root start, reciprocal start, in that order.
   The divider has a fixed latency of 27 cycles whatever the data
   (``rtl/bgo_divsqrt.sv`` lines 21 to 41), and it is idle when a pivot is set:
   S_SCALE is entered from S_WAIT only on ``inv_valid``, once the last
   reciprocal has ended (lines 559 to 567), and S_ROOT only from S_IDLE, after
   the previous step's last reciprocal was taken in S_WAIT of row 7. A divider
   start is only ``r_root``, ``sqrt_sink`` or ``sqrt_done`` (line 967), so
   nothing starts between a set and its square-root start, and the next set
   comes only after this pivot's reciprocal has ended. No set shares a cycle
   with a start, so the if/else order of lines 981 to 985 never decides.

   The two flags differ only from the square-root start to the reciprocal
   start (unmutated 0, mutant 1). In that span ``ds_recip`` is 0, written from
   ``ds_op`` = 0 at the square-root start (line 979), so ``inv_valid`` is 0
   either way. Reset clears the flag, ``ds_recip``, the divider and the
   sequencer together. The flag is read nowhere else, so every output is the
   same. This needs no particular data, so the factor steps of the ``window``,
   ``special`` and ``sizes`` cases (power-of-two, zero, negative, subnormal
   and infinite pivots among them) and those cut by ``rst_n`` in
   ``reset_compute`` all leave it unseen.

Top, survivor 107: the window wait set while no window request is due
   ``win_wait`` is read only as ``win_wait & fwin_done`` (``rtl/bgo_ctrl.sv``
   lines 303, 304 and 317). The mutant sets it in every cycle with
   ``~win_valid & ~busy`` (line 298) and clears it on ``fwin_done`` only when
   that fails. ``fwin_valid`` keeps the unmutated ``win_valid & ~busy``
   (line 297).

   ``fwin_done`` (``rtl/bgo_factor.sv`` line 1078) follows S_WINDOW (lines 286
   to 287), which the factor unit enters only from S_IDLE on ``fwin_valid``
   (lines 279 and 527), so each ``fwin_done`` at cycle d answers a request
   with ``win_valid & ~busy`` at cycle u = d - 5, after which the unmutated
   ``win_wait`` is 1 up to d. In the mutant, ``win_valid`` is 0 from u + 1 to
   d: the crossing issues one request and then holds ``c_busy`` until the
   answer, which comes at d + 1 (``rtl/bgo_cdc.sv`` lines 196 and 231 to 240).
   ``busy`` stays 0 too, since a command needs ``cmd_valid``, which the same
   ``c_busy`` holds back (``rtl/bgo_ctrl.sv`` line 77). So the mutant sets
   ``win_wait`` at u + 1 and keeps it to d. Both are 1 whenever ``fwin_done``
   is, and ``win_resp``, ``win_ok`` and ``win_rdata`` are the same. ``c_busy``
   is cleared only by the compute reset, which also resets the controller and
   the factor unit, so ``hresetn`` in the middle of a window access does not
   break this. Window accesses in the first ``hclk`` cycle after ``hresetn``,
   accesses met by ``rst_n`` and by ``hresetn``, pipelined reads of 64 words,
   accesses refused while busy, and reads just after a command ends are all
   in the existing runs, and none shows it.

Miss: test mode is not functional mode
--------------------------------------

A run with ``test_mode`` held high and ``scan_en`` low was tried first, on the
idea that it should behave like functional mode with every gate open. It
fails on the unmutated design, because gated registers with no enable of
their own (register file entries, lane operand and held-B registers, feed row
registers, staging skids) load in every cycle. The bench keeps it as an
option, ``+test_mode=1``, which is not among the sign-off runs. With the
check's bench binary and no mutant::

   OUT/top/mutants/bench0/obj/bench +verilator+seed+1 +test=self +seed=2 +test_mode=1 +period_ns=1.25
   ERROR 2230.777 ns clk 1785: self command 0 (CTRL 0x19, rows 40/0): G[0][0] expected 0x45cc02ca, read 0x44e2afee

   ... +test=special +test_mode=1 +period_ns=1.25
   ERROR 30371.732 ns clk 24297: special command 0 (CTRL 0x1f, rows 24/10): BUSY still set after 24224 cycles, 0 W beats, 0 fabric beats, 1 Q packets (0 beats of the first sent)

All twelve runs end in ``BENCH FAIL: stopped after 40 errors``. Nor would
such a run have caught survivor 1: in the differential runs with
``test_mode`` held high it gave no output difference up to where the runs
stopped.
