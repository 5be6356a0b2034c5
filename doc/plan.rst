Forktail-BGO specification
==========================

Forktail-BGO is the block-Gram orthogonalization engine at the end of each SpMM
cluster of the sparse-solver accelerator. It accumulates the 8x8 Gram matrix of
two streamed blocks of rows, factors it by Cholesky, inverts the factor, and
applies the inverse to a third stream of rows. The design is one top level,
``bgo_top``, and one hardened partition, ``bgo_tile``, placed eight times. It is
built on ASAP7 for 1.25 ns (800 MHz) at the SS corner (0.63 V, 100 C).

The ports, registers and handshakes are specified in the interface document
(Forktail-BGO interface). This document fixes the function, the order of every
arithmetic operation, the micro-architecture, the floorplan and the clocking.

Operation
---------

A command runs up to three steps in order, chained so that the host is not in
the timing loop.

1. Gram pass. Rows of V arrive on the fabric stream (``s_axis_``) and rows of W
   on the SpMM port (``w_``). Tile k accumulates column k of G = VᵀW. With the
   SELF flag, V is taken from the W port, so WᵀW needs only the SpMM stream.
   With the CLEAR flag the running Gram is set to +0 before the pass's sums are
   added, otherwise the sums are added to the running Gram.
2. Factor step. The running Gram is factored as G = RᵀR, R upper triangular,
   and X = R⁻¹ is computed and loaded into the tiles.
3. Apply pass. Rows of W return on the fabric stream and leave as rows of
   Q = W X on ``m_axis_``.

A row is eight binary32 values (256 bits), carried as four 64-bit beats, low
word first: beat b holds element 2b in bits 31:0 and element 2b+1 in bits
63:32. Every stream sustains one row every four cycles at two lanes (eight at
one lane).

Arithmetic
----------

Every operation is IEEE 754 binary32 with round to nearest, ties to even, and
with subnormals flushed to zero:

* A subnormal input is read as a zero of the same sign.
* A result is rounded to 24 significant bits as if the exponent range were
  unbounded (tininess after rounding). A rounded magnitude below 2^-126 gives a
  zero with the sign of the exact result. A rounded magnitude of 2^128 or more
  gives an infinity of that sign.
* Every NaN result is the quiet NaN 0x7FC00000, whatever the payloads of the
  inputs.
* The sign of an exact zero result follows IEEE 754: a sum of opposite-signed
  terms that cancels exactly is +0, and a sum of two zeros of the same sign
  keeps that sign.

Three operations are used.

``fma(a, b, c)``
   a × b + c computed exactly and rounded once. Invalid (NaN result): any NaN
   input, ∞ × 0, and ∞ - ∞ between the product and c. A product of ∞ with a
   finite nonzero value is an infinity of the product's sign. A product of a
   zero gives a zero of the product's sign, which is then added to c.
``sqrt(x)``
   The correctly rounded square root. sqrt(±0) = ±0, sqrt(+∞) = +∞, and any
   x below zero or NaN gives NaN. A subnormal x is ±0 first.
``recip(x)``
   The correctly rounded 1 / x. recip(±0) = ±∞, recip(±∞) = ±0, NaN gives NaN,
   and a result below 2^-126 after rounding is flushed to zero of the same
   sign.

A multiplication ``a * b`` in the orders below is ``fma(a, b, -0)``, which
equals the rounded product for every input, signed zeros included. An addition
``a + b`` is ``fma(1.0, a, b)``.

Order of operations
-------------------

The order is fixed, so the reference model and the RTL agree bit for bit.

Gram pass
~~~~~~~~~

Rows of one pass are numbered r = 0 to GRAM_ROWS-1. Tile k keeps two partial
sums for each i, S[0][i] and S[1][i], one for each row parity p = r mod 2. Both
start at +0 in every pass, whether or not any row of that parity arrives. For
each row r, in row order within its parity, and each i from 0 to 7::

   S[p][i] = fma(V[r][i], W[r][k], S[p][i])

At the end of the pass the tile forms the column sum and the reduction unit
adds it into the running Gram::

   c[i]    = S[0][i] + S[1][i]
   G[i][k] = G[i][k] + c[i]            (G[i][k] is +0 first with CLEAR)

At two lanes, lane p holds the sums of parity p. At one lane the single lane
holds both, so the results do not depend on the number of lanes.

Factor step
~~~~~~~~~~~

Left-looking Cholesky, one row j of R at a time, j = 0 to 7, with every dot
product taken in increasing m::

   d = G[j][j]
   for m = 0 .. j-1:   d = fma(-R[m][j], R[m][j], d)
   R[j][j] = sqrt(d)
   inv[j]  = recip(R[j][j])
   for c = j+1 .. 7:
       t = G[j][c]
       for m = 0 .. j-1:   t = fma(-R[m][j], R[m][c], t)
       R[j][c] = t * inv[j]

Only the upper triangle of G is read. -R[m][j] is R[m][j] with its sign bit
inverted. A pivot d that is not greater than zero (a zero of either sign, a
negative value or NaN) sets the sticky NOT_PD status bit. The step goes on with
the IEEE results and takes its usual time.

X = R⁻¹ is upper triangular. For each column c = 0 to 7, X[c][c] = inv[c], and
for i = c-1 down to 0::

   t = R[i][i+1] * X[i+1][c]
   for m = i+2 .. c:   t = fma(R[i][m], X[m][c], t)
   X[i][c] = t * (-inv[i])

Entries of R and X below the diagonal are +0.

Apply pass
~~~~~~~~~~

For each row r and each column k::

   q = W[r][0] * X[0][k]
   for j = 1 .. k:   q = fma(W[r][j], X[j][k], q)
   Q[r][k] = q

Terms with j > k are not applied, because X[j][k] is zero there and an applied
zero term would turn an infinite W[r][j] into NaN.

Micro-architecture
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
     - cells (estimate)
   * - ``bgo_regfile``
     - tile
     - 24 x 32 flip-flop register file, 5 read and 3 write ports, a clock
       gate per entry
     - 6,000
   * - ``bgo_lane`` x LANES
     - tile
     - operand select, ``bgo_fma``, read to write-back
     - 10,000 each
   * - ``bgo_tile``
     - tile
     - port registers, readout
     - 2,000
   * - ``bgo_ahb``
     - top
     - AHB-Lite subordinate and registers on ``hclk``
     - 800
   * - ``bgo_cdc``
     - top
     - command, status, window and reset crossings
     - 500
   * - ``bgo_stage`` x 2
     - top
     - staging buffer of two SRAMs, fabric and SpMM
     - 1,500 each
   * - ``bgo_feed``
     - top
     - row registers, lane schedule, operand broadcast, X load
     - 3,000
   * - ``bgo_factor``
     - top
     - reduction, Cholesky and inversion with one ``bgo_fma`` and
       ``bgo_divsqrt``
     - 9,000
   * - ``bgo_qout``
     - top
     - Q row assembly, Q buffer, ``m_axis_``
     - 1,200
   * - ``bgo_ctrl``
     - top
     - command sequencing, row counts, status
     - 1,000

Memories, clock gates and synchronizers sit behind the wrappers
``bgo_sram_256x64``, ``bgo_sram_128x64``, ``bgo_clock_gate``, ``bgo_sync`` and
``bgo_reset_sync``. LANES, in ``bgo_pkg``, is 2 in the planned build and 1 in
the accepted smaller build. The cell counts of the first synthesis and the
choice of LANES are recorded in the runs.

The statement estimates the top at about 17,000 cells. The top synthesizes
to 30,855 cells (run top-25), most of the excess in the feeder's V and W row
registers and in the factor unit's own FMA and divider, so the top's planned
size is taken as that measured count. The cell ceilings in the limits are
twice each level's planned size, because synthesis settings alone move a count
by half. The statement's cell counts are estimates and no limit.

Tile
~~~~

Each lane starts a row every 8 cycles, and lane 1 runs 4 cycles behind lane 0.
The loop from a register-file read to the write-back of the same entry is 8
cycles: one read stage, six FMA stages and the write into the entry's
flip-flops. A partial sum is read again exactly 8 cycles after it was read, so
no bypass is needed and no timing exception is placed on the register file.

In a Gram pass lane l's n-th row uses entry 8p + i in cycle 8n + i + 4l. The
tile captures ``op_b`` at the first op of each row and holds it for the row,
so the spine may reload its W registers while a row is in progress. In an apply
pass the n-th row of a lane takes term j in cycle 8n + 9j and lives in entry
n mod 8 of the lane. Each cycle then serves exactly one term of one row, the X
entry read is term (cycle mod 8), and rows finish every 8 cycles per lane in
order. A finished Q value is readable for exactly one cycle before the next
row's first term rewrites its entry, and the readout port takes it in that
cycle. Every tile emits the same row in the same cycle.

.. list-table:: register file
   :header-rows: 1

   * - entries
     - content
   * - 0 to 7
     - lane 0 partial sums (Gram pass), eight rows in flight (apply pass)
   * - 8 to 15
     - lane 1 partial sums (at one lane, the odd-row sums)
   * - 16 to 23
     - column k of X

.. list-table:: register-file ports
   :header-rows: 1

   * - port
     - use
   * - read 0, read 1
     - lane 0 and lane 1 addend
   * - read 2, read 3
     - lane 0 and lane 1 X entry (apply) or parity 1 sum (sum op)
   * - read 4
     - readout (column sums, Q results)
   * - write 0, write 1
     - lane 0 and lane 1 write-back
   * - write 2
     - load of X from ``op_b`` lane 0

Top
~~~

The feeder keeps one V row register and one W row register per lane, loaded a
word per cycle just before the lane's row. The W registers drive ``op_b`` on
short nets and are fed from one 64-bit word bus along the spine. ``op_a`` and
``op_ctl`` are registered at the spine centre and broadcast to the eight tiles,
which register them again at their pins. A parity that receives no row in a
Gram pass gets one row of +0 operands with the first flag, so both parity sums
start at +0 in every pass. After the last row the feeder issues the eight sum
ops, and the factor unit reads the column sums out and adds them into the
running Gram.

A lane starts a row only when its operands are staged, a place in the Q buffer
is reserved for it (in the apply pass), and the previous row has started in
the other lane. Rows therefore start strictly in row order, and a started row
never stalls, so the broadcast carries no stall.

.. list-table:: memories
   :header-rows: 1

   * - memory
     - macros
     - use
     - accesses per cycle, Gram / apply
   * - fabric staging
     - 2 x ``fakeram_256x64``
     - V rows, even W rows in the apply pass
     - 1 write + 1 read / 0.5 + 0.5
   * - SpMM staging
     - 2 x ``fakeram_256x64``
     - W rows, odd W rows in the apply pass
     - 1 + 1 / 0.5 + 0.5
   * - Q output
     - 2 x ``fakeram_256x64``
     - Q rows toward ``m_axis_``
     - idle / 1 + 1
   * - factor memory
     - 1 x ``fakeram7_128x64``
     - running Gram, R and X
     - factor step only

Each buffer holds 128 rows in its two single-port macros, with consecutive
beats in alternate macros. A write and a read in one cycle use different
macros, and a two-entry write skid absorbs a phase collision. In the apply pass
a staging read returns terms j and j+1 of one row, and the second half is held
in a short per-lane queue for the 9 cycles until it is used, so each staging
buffer runs at half a read and half a write per cycle.

Factor step budget
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - cycles (plan)
   * - drain of the last rows and the sum ops in the tiles
     - 40
   * - reduction of 64 entries into the running Gram
     - 150
   * - Cholesky (8 square roots, 8 reciprocals, 28 dot-product chains)
     - 650
   * - inversion by back-substitution
     - 250
   * - load of X into the tiles and restart
     - 60
   * - margin
     - 350
   * - total (limit)
     - 1,500

The Cholesky line assumes a square root and a reciprocal of about 25 cycles
each, unpipelined, and an FMA of 6 cycles. The measured count is the bench's
figure ``factor_cycles``.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

``rst_n`` passes ``bgo_reset_sync``, two flip-flops on ``clk`` for assertion
and release, and every compute register uses the result as a synchronous
reset. The ready and valid outputs toward the ports are gated by the same
registered reset, so ports and logic enter reset on the same edge and no
neighbour sees an asynchronous fall. In test mode the reset pin is used
directly. ``hresetn`` is already synchronous to ``hclk`` and is used directly
by ``bgo_ahb``, so an address phase in the first cycle after release is taken.
Each reset reaches the other domain through its own synchronizer, and both
ends of every handshake, with the held data, are cleared while either domain is
in reset. Commands and window accesses cross by a toggle handshake with
two-flop synchronizers and held data. STATUS bits cross through a synchronizer
each, every path bounded at one ``clk`` period. The BUSY that STATUS reports
falls two ``clk`` cycles after busy falls, or after a compute reset clears the
other bits, so NOT_PD, FAILED and X_VALID reach the ``hclk`` side first. The
STATUS read value is forced to 0 by the ``hclk`` side's synchronized copy of
the compute reset, which arrives before the reported BUSY falls, so BUSY reads
0 as soon as that side sees the reset.

The minimum reset lengths in the interface document follow from the slower
clock: two ``hclk`` edges for the synchronizer of ``rst_n`` into ``hclk``, two
more for the handshake flops to clear, and the same again as margin, give
8 ``hclk`` cycles (20 ns, 16 ``clk`` cycles).

Clocks, modes and test
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period (func)
     - period (shift)
     - setup / hold uncertainty
   * - compute
     - ``clk``
     - 1.25 ns
     - 10 ns
     - 38 / 10 ps
   * - fabric
     - ``hclk``
     - 2.5 ns
     - 10 ns
     - 75 / 10 ps

No hold uncertainty is given for ``hclk``, so the compute clock's 10 ps is
used. The modes are ``func`` and ``shift``. Scan is full, with four chains per
tile and five at the top (four on ``clk`` through the tiles' chains and the
top's own flops, one on ``hclk``). No chain crosses a clock domain or ends on a
synchronizer's first stage. ASAP7 scan flops have no asynchronous reset and
only an inverted output, which the synchronous resets and the project's own
stitching script allow for. Clock gates are the kit's integrated cells behind
``bgo_clock_gate``, transparent when ``scan_en`` or ``test_mode`` is high.

Timing budgets
--------------

.. list-table:: per-cycle budget at SS
   :header-rows: 1

   * - item
     - ps
   * - period
     - 1,250
   * - setup uncertainty
     - 38
   * - clock to output and setup of an RVT scan flop
     - 125
   * - 5% derate on the data path
     - about 50
   * - 5% derate on unshared clock paths (spine centre to an end tile)
     - about 39
   * - left for logic and wire
     - about 1,000

With LVT flops about 30 ps more is left. Pipeline depths are chosen against
1,000 ps. A path between a spine register and a tile port register is budgeted
70% of the period outside the tile and 30% inside, so the tile's constraints
set 875 ps of input and output delay, counted from the mean clock arrival at
the tile's registers as the top's port budgets are. Crossings between ``clk``
and ``hclk`` are bounded at 1.25 ns with no hold check.

The clock tree serves the whole die from the ``clk`` port at the north edge
centre. Its insertion budget is 250 ps to a tile's clock pin, 250 ps inside the
tile and 95 ps of margin against the 595 ps limit. Spine registers and SRAM
clock pins are balanced to the tiles' registers, not to the tiles' clock pins.
Each SRAM clock pin (25 fF) gets a buffer of its own at leaf depth beside the
macro, and far sinks of a leaf get a buffer of their own at the same depth, so
that clock pins stay within the 60 ps slew limit at TT (runs top-17 and top-18).

Floorplan
---------

The tile outline follows from the synthesized cell area at 52% starting
utilization, with an aspect ratio between 1:1 and 1.2:1. At the plan's 28,000
cells of about 0.12 um² each, 3,360 um² of cells need 6,460 um² of core, about
80 um square. All pins are on the edge that faces the spine (the south edge in
the tile's own frame) on M5, with ``clk`` at the middle. The register file sits
across the middle of the tile, lane 0 to its west and lane 1 to its east, and
the port registers along the pin edge. The tile routes on M1 to M6 and its
supply straps end on M6.

The top is two rows of four tiles with the feeder spine between them, running
west to east. Tiles 0 to 3 form the north row from west to east, tiles 4 to 7
the south row, mirrored (MX) so that their pin edges face the spine. Channels
between tiles are 8 um (at most 10 um), and 4 um of clearance is left at each
die edge. The
spine is 72 um high. The 42 um SRAMs stand centred in it, and every net between
the spine centre and its east end passes the Q macros in the 15 um channels
above and below them, since the macros block M1 to M4 and the supply via stacks
take part of M6. A 50 um spine overflowed global routing there (run top-10), and
at 60 um the detailed router took nets of the factor unit round the tiles (run
top-11). With the measured 82.08 x 74.79 um tile the die is
4 x 82.08 + 3 x 8 + 2 x 4 = 360.72 um wide and 229.77 um high, the row-grid step
above 2 x 74.79 + 72 + 2 x 4 = 229.58 um.

.. list-table:: spine
   :header-rows: 1

   * - region
     - content
     - outside pins
   * - west end
     - ``w_`` port registers, SpMM staging macros facing east
     - ``w_`` on the west edge
   * - centre
     - feeder, broadcast registers, fabric staging macros west of the centre
       and Q macros east of it, at least one bump pitch apart
     - ``s_axis_``, ``m_axis_`` and ``clk`` on the north edge above the centre
   * - east end
     - factor unit and its macro, AHB-Lite and crossings
     - ``ahb_``, ``hclk``, resets and test on the north edge

North-edge nets cross the north tile row on M7, the only signal layer over a
tile. Under each M9 strap the via stacks from the tiles' M6 straps block M7, so
the north pins are placed after the power grid, on M7 tracks at least 1 um clear
of every M9 strap. The top routes signals on M1 to M7. Its supply straps are on M8 and M9 over the whole die, joined by via stacks
to the cell rails, to the SRAMs' M4 pins and to the tiles' M6 straps.

Threshold voltages
------------------

LVT cells may be used without restriction. SLVT cells are at most 25% of the
standard cells at each level, counted without fill, tap and decap cells. The
first flavour named to synthesis gives the flip-flops and clock buffers.

Power and IR drop
-----------------

The static drop is limited to 3% of the supply on each rail, shared as 2.6% at
the top and 0.4% in the tile, since the drops of the two levels add and the
bump mesh carries most of the current. Feed points for the analysis are the
die's bumps, each rail on a 50 um grid, taken as points on the M9 straps under
each 16 um bump pad. Each 256x64 macro is taken at 3 mW and the 128x64 macro at
2 mW. The four staging macros draw 12 mW in about 2,800 um², so the fabric
staging and Q macro pairs stand at least one bump pitch apart.

Verification
------------

The reference model (``model/``) computes every operation exactly with
integers and rounds once, and writes the expected results of each bench case
into ``tests/cases/``. The top-level bench ``tb/bgo_tb.sv`` drives the ports
only and compares the Gram, R and X (read back through the window), every Q
row and the status bits with the model. Some runs add stimulus of their own,
chosen so that every operation on it is exact, and the bench holds the expected
values. Its runs are:

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``workload``
     - 256 Gram rows, factor step and 256 apply rows at full rate; prints the
       throughput and factor-step figures
   * - ``stalls``, ``self``, ``sizes``, ``tlast``
     - random gaps on every port; SELF and accumulation; passes of 0, 1, 2, 7
       and 130 rows after an apply pass; early and late TLAST in both passes
   * - ``special``
     - zeros, subnormals, infinities and NaNs, a Gram that is not positive
       definite, apply terms that are all -0, near cancellation; then Gram
       passes of its own in which every lane of every tile leaves a residual
       of one bit at each depth from 1 to 22 bits of the FMA's alignment
       window, cancels exactly, and rounds results at, just above and just
       below 2^-126
   * - ``window``
     - registers, errors and sizes, factor step alone on a preloaded Gram,
       refused commands; a Gram pass between a factor step and an apply pass
       alone, which must leave X in the tiles unchanged; a factor step on a
       Gram whose pivots are all powers of two
   * - ``window`` with ``+hclk_ns=3.0``
     - the same with ``hclk`` at 3.0 ns, longer than two ``clk`` periods.
       The clocks are asynchronous, so the crossings must not depend on their
       ratio, and held request data must stay valid until the other side has
       taken it
   * - ``backpressure``
     - ``m_axis_`` held until the Q buffer is full, then held high for 96 Q
       rows, which must leave at the stream rate (4 cycles a row at two lanes,
       8 at one), then released in bursts
   * - ``reset_compute``, ``reset_fabric``, ``reset_both``
     - each reset alone in mid-traffic and at its minimum length, swept over
       every cycle of a crossing transfer, both together from a random start,
       and accesses in the first cycle after each reset

Every run asserts that no handshake completes on a stream port while the
compute domain is in reset, and that no control output is unknown after reset.
The same bench runs on a one-lane build (``flow/checks/lanes1.sh``).

Unit benches under ``tb/unit/`` test the FMA and the divider against exact
vectors, the tile's micro-op timing, the factor unit against the model, and
the AHB-Lite block with the crossings under reset sweeps.

The sign-off command judges each level. The scripts in ``flow/checks`` cover
the targets that it does not measure:

.. list-table::
   :header-rows: 1

   * - script
     - measures
     - limit
   * - ``fourstate.sh``
     - unknown values on control outputs after reset, RTL in Icarus
     - none in 600 cycles
   * - ``lanes1.sh``
     - every bench run on a one-lane build
     - all pass
   * - ``vt_share.tcl``
     - SLVT share of standard cells at a level
     - 25%
   * - ``tile_outline.tcl``
     - tile utilization and aspect ratio, channels at the top
     - 52%, 1 to 1.2, 10 um
   * - ``clock_insertion.tcl``
     - insertion delay from ``clk`` to every flip-flop, tiles included
     - 595 ps
   * - ``flat_timing.tcl``
     - setup and hold across the hierarchy, register-file slack in each tile
     - no violation
   * - ``ir_sum.py``
     - tile and top static drop added on each rail
     - 3%
   * - ``scan_shift.sh``
     - a pattern through every scan chain of the final netlists
     - no mismatch
   * - ``flow/scripts/check_floorplan.tcl``
     - utilization, outline, spine, macro places, orientations and halos, pin
       sides, scan chains and routing layers of each placed level
     - as this plan gives them

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``9756608``. A later change needs a reason from a
report, a review or a failing test, and its record is kept in ``runs/``. The
tile's RTL has not changed since the freeze. The top's changes:

.. list-table::
   :header-rows: 1

   * - commit
     - module
     - change
     - record
   * - ``25eb617``
     - ``bgo_qout``
     - the last row of a pass is held in 16 bits and the two low bits of the
       word index are appended in the compare, so that no register is loaded
       with constants
     - ``runs/top-14.rst``
   * - ``367aa31``, ``b649d9b``
     - ``bgo_ctrl``
     - the BUSY that STATUS reports falls two ``clk`` cycles after the other
       bits settle, held by the assertion ``status_bits_settled``
     - ``runs/top-24.rst``
   * - ``1c7948a``
     - ``bgo_ahb``
     - STATUS reads 0 while the ``hclk`` side sees the compute domain in reset
     - ``runs/top-25.rst``

Releases
~~~~~~~~

A release is a tagged commit from whose clean checkout ``make signoff
SIGNOFF_FLAGS=--release`` passed at both levels with every own check. An ECO,
a faster speed grade or a derivative starts from the newest release and its
scripts.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - tag
     - layout runs
     - record
     - STATUS faults, mended in
   * - 1.0
     - ``dbd2c94``
     - ``v1.0``
     - tile-12, top-21
     - ``runs/release-1.0.rst``
     - order of BUSY and the other bits (1.1)
   * - 1.1
     - ``4c9cb5d``
     - ``v1.1``
     - tile-16, top-24
     - ``runs/release-1.1.rst``
     - BUSY after a compute reset (1.2)
   * - 1.2
     - ``ee14421``
     - ``v1.2``
     - tile-16, top-25
     - ``runs/release-1.2.rst``
     - none known
