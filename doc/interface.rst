Forktail-BGO interface
======================

This document specifies what is seen at the ports and registers of ``bgo_top``
and of the hardened tile ``bgo_tile``. The arithmetic and the order of every
operation are in the specification (Forktail-BGO specification, sections
Arithmetic and Order of operations).

Top-level ports
---------------

All signals are active high unless the name ends in ``_n``. Every input of the
``clk`` domain is sampled on the rising edge of ``clk``, and the AHB-Lite inputs
on the rising edge of ``hclk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - compute-domain reset, low active
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock for AHB-Lite, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB-Lite reset, low active, released in step with ``hclk``
   * - ``w_valid``, ``w_ready``, ``w_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - SpMM port (W rows), valid/ready, no framing
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata``, ``s_axis_tlast``
     - in, out, in, in
     - 1, 1, 64, 1
     - ``clk``
     - AXI4-Stream fabric stream in (V rows in a Gram pass, W rows in an
       apply pass)
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata``, ``m_axis_tlast``
     - out, in, out, out
     - 1, 1, 64, 1
     - ``clk``
     - AXI4-Stream Q stream out
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - ``hclk``
     - AHB-Lite subordinate inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - ``hclk``
     - AHB-Lite subordinate outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - scan shift enable, test mode (0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - ``clk``/``hclk``
     - scan chains 0 to 3 on ``clk``, chain 4 on ``hclk``

A transfer takes place on a stream port in every cycle in which valid and ready
are both high at the rising edge. A row is four consecutive beats of its stream,
low word first: beat b carries element 2b in bits 31:0 and element 2b+1 in bits
63:32. The rows of a pass are counted from 0.

Commands
--------

A command is started by a write of CTRL with at least one of GRAM, FACTOR and
APPLY set. Its steps run in the order Gram pass, factor step, apply pass, and
BUSY stays set from the acceptance of the write until the last step has ended.
The sticky bits NOT_PD and FAILED are cleared when a command is accepted.

A CTRL write is refused with an ERROR response, and has no effect, when

* a command is busy,
* it sets none of GRAM, FACTOR and APPLY, or sets SELF or CLEAR without GRAM,
* it sets APPLY without FACTOR while X_VALID is clear (no X has been loaded
  since the compute domain was last reset),
* the compute domain is in reset, or enters reset before it has answered the
  write (see Resets for the exact window).

Gram pass
~~~~~~~~~

The pass takes exactly GRAM_ROWS rows from the W port. Without SELF it also
takes one packet of GRAM_ROWS rows from ``s_axis_`` as V. With SELF, V is the
W row itself, and ``s_axis_tready`` stays low for the whole pass. A pass with
GRAM_ROWS = 0 takes no beat on either port, adds +0 to every entry of the
running Gram (with CLEAR the running Gram becomes +0), and goes on with the
chain. One input port may run up to 128 rows ahead of the other at two lanes
and 16 rows at one lane, and the port that is ahead is then held.

The TLAST check applies to ``s_axis_`` in a pass without SELF and with
GRAM_ROWS > 0. TLAST is expected on the last beat of row GRAM_ROWS-1 and on no
other beat.

* Early TLAST (on any earlier beat). The beat with TLAST is taken and the
  packet ends there. The elements of the rest of the pass are taken as +0: an
  unfinished row is completed with +0 and the missing rows are rows of +0.
  The pass still takes GRAM_ROWS rows from the W port, so the SpMM stream stays
  aligned with the next pass. FAILED is set and the rest of the chain is
  skipped.
* Late TLAST (no TLAST on the last expected beat). The pass uses the expected
  GRAM_ROWS rows, then takes and discards every further beat up to and
  including the next TLAST. FAILED is set and the rest of the chain is skipped.

In both cases the running Gram is updated with the pass's sums, which the
model computes with the same rule. ``s_axis_tready`` is low when no command is
busy, during a SELF pass, during the factor step, and after the packet of the
current pass has ended.

Factor step
~~~~~~~~~~~

The factor step reads G from the running Gram (upper triangle only), writes R
and X to the factor memory, and loads X into the tiles. It sets X_VALID when X
has been loaded, also when a pivot was not positive. A pivot that is not
positive (a subnormal pivot is read as zero) sets NOT_PD, and the step
completes in its usual time and loads the X that it computed. The step takes at most 1,500 cycles of ``clk``,
counted from the cycle after the last beat of the Gram pass was accepted (or,
in a command without GRAM, the cycle after acceptance) to the cycle in which
the first beat of the apply pass is accepted, provided that beat is offered.

Apply pass
~~~~~~~~~~

The pass takes one packet of APPLY_ROWS rows of W on ``s_axis_`` and sends one
packet of APPLY_ROWS rows of Q on ``m_axis_``, in row order, with TLAST on the
last beat of row APPLY_ROWS-1 and on no other beat. With APPLY_ROWS = 0 the
pass takes and sends nothing. The TLAST check on ``s_axis_`` is as in the Gram
pass: after an early TLAST the missing elements are +0 and the Q packet still
has APPLY_ROWS rows, and after a late TLAST the extra beats are discarded.
FAILED is set in both cases. The X in the tiles is not changed by the pass.

Back-pressure on ``m_axis_`` is allowed at any time. The engine holds up to 128
Q rows and stops taking W rows when no place is free for the rows it has
started, so no data is lost. Rows start strictly in row order, so Q leaves in
row order whatever the back-pressure. ``m_axis_tvalid``, once high, stays high
with stable data until the beat is taken.

Throughput
~~~~~~~~~~

With valid held high on the input ports and ready held high on ``m_axis_``,
every pass takes one row every four cycles at two lanes and one row every
eight cycles at one lane, measured as the mean interval between accepted rows
from the first row to the last. Q rows leave on ``m_axis_`` at the same rate,
after one pause of at most 8 cycles early in each pass (256 rows at 4.031
cycles a row, longest interval 12 cycles, in the bench's workload run).

Registers
---------

The registers are on the AHB-Lite port. Only 32-bit transfers (HSIZE = 2) to
word-aligned addresses are supported. Any other size, an address outside the
map, or a write to a read-only register gets an ERROR response and has no
effect. IDLE and BUSY transfers get a zero-wait OKAY. Cycles of an access are
counted from the rising edge of ``hclk`` that takes its address phase to the
one at which HREADYOUT is high, so a zero-wait transfer takes 1.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x4247_4F01
     - identification
   * - 0x004
     - CONFIG
     - RO
     - see below
     - bits 3:0 tiles (8), bits 7:4 LANES
   * - 0x008
     - CTRL
     - WO
     - 
     - command, see below; reads return 0
   * - 0x00C
     - STATUS
     - RO
     - 0
     - see below
   * - 0x010
     - GRAM_ROWS
     - RW
     - 0
     - bits 15:0 rows of a Gram pass
   * - 0x014
     - APPLY_ROWS
     - RW
     - 0
     - bits 15:0 rows of an apply pass
   * - 0x400 to 0x7FC
     - WINDOW
     - RW
     - undefined
     - the factor memory, 256 words of 32 bits

GRAM_ROWS and APPLY_ROWS are in the ``hclk`` domain and are taken by the
command when it is accepted. Bits 31:16 are read as 0 and ignored on write.
STATUS bits 31:4 and CONFIG bits 31:8 read as 0.

.. list-table:: CTRL
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - GRAM
     - run a Gram pass
   * - 1
     - FACTOR
     - run the factor step
   * - 2
     - APPLY
     - run an apply pass
   * - 3
     - SELF
     - the Gram pass takes V from the W port
   * - 4
     - CLEAR
     - the Gram pass starts a new running Gram
   * - 31:5
     -
     - ignored

.. list-table:: STATUS
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - BUSY
     - a command is running
   * - 1
     - NOT_PD
     - sticky: a pivot of the factor step of the last command was not
       positive
   * - 2
     - FAILED
     - sticky: the last command ended on a TLAST mismatch
   * - 3
     - X_VALID
     - X has been loaded into the tiles since the last compute reset

STATUS is carried from the ``clk`` domain through synchronizers. It is
updated in the ``hclk`` domain within 4 ``hclk`` cycles plus 4 ``clk`` cycles
of a change. A host that has seen its CTRL write complete with OKAY reads BUSY
as 1 until the command has ended. This includes a read whose address phase is
taken in the cycle in which the write completes. The read that first shows
BUSY 0 after a command shows that command's final NOT_PD, FAILED and X_VALID.
While the ``hclk`` side sees the compute domain in reset (section Resets),
STATUS reads 0.

A CTRL write refused for its bits alone (no step, or SELF or CLEAR without
GRAM) ends with ERROR in 3 ``hclk`` cycles. Any other CTRL write completes
only after the compute domain has accepted or refused it, in 7 to 11 ``hclk``
cycles (unit bench of the crossings).

Factor memory window
~~~~~~~~~~~~~~~~~~~~

The factor memory holds 128 words of 64 bits. Window word w (address
0x400 + 4w) is bits 31:0 of memory word w/2 for even w and bits 63:32 for odd
w. The matrices are stored row by row, two elements to a memory word, element
2m of a row in bits 31:0:

.. list-table::
   :header-rows: 1

   * - memory words
     - window addresses
     - content
   * - 0 to 31
     - 0x400 to 0x4FC
     - running Gram G, G[i][k] at window word 8i + k
   * - 32 to 63
     - 0x500 to 0x5FC
     - R, R[i][k] at window word 64 + 8i + k
   * - 64 to 95
     - 0x600 to 0x6FC
     - X, X[i][k] at window word 128 + 8i + k
   * - 96 to 127
     - 0x700 to 0x7FC
     - not used by the engine, readable and writable

A window access is accepted only while no command is busy. An access while a
command is busy gets an ERROR response and has no effect. An access that meets
a reset of the compute domain ends as the section Resets says. A window access
crosses to the ``clk`` domain and completes in 7 to 27 ``hclk`` cycles (unit bench of the crossings).
A window write changes only the addressed 32 bits. The factor step reads only
the upper triangle of G (i <= k) and writes every entry of R and X, with +0
below the diagonal. A Gram pass writes every entry of G.

Loading X through the window does not load the tiles: only a factor step does.
A command with FACTOR but without GRAM factors the G in the memory, so the
factor step can be tested alone.

Resets
------

``rst_n`` resets the compute domain. It is asserted asynchronously and passes a
two-flop synchronizer on ``clk`` in both directions, so the domain enters reset
at the second rising edge of ``clk`` after ``rst_n`` falls and leaves it at the
second rising edge after ``rst_n`` rises. ``clk`` must run during reset. From
the edge at which the domain enters reset until the edge at which it leaves it,
``w_ready``, ``s_axis_tready`` and ``m_axis_tvalid`` are low, so no transfer
completes on these ports while their logic is in reset.

``hresetn`` resets the ``hclk`` domain synchronously: it must be asserted and
released in step with ``hclk``. While it is low, HREADYOUT is high, HRESP is
OKAY and no transfer is taken. The first address phase after its release is
taken as usual.

Each reset reaches the other domain through a synchronizer of its own. Both
ends of every crossing, with their held data, are cleared while either domain
is in reset.

A CTRL write or window access that is outstanding when the compute domain
enters reset ends with ERROR, unless the compute domain had already answered
it. The ``hclk`` side sees the compute domain's reset at most 3 ``hclk``
cycles after the domain enters it, so an access may still complete with the
compute domain's answer (OKAY) up to 3 ``hclk`` cycles after that edge, and
never later. A command accepted in this way is ended by the reset like any
running command. The ``hclk`` side also sees the compute domain leave reset up
to 3 ``hclk`` cycles late, and until then an access that needs the compute
domain gets ERROR. A window write that ends with ERROR because of a compute
reset may already have changed the factor memory, since the memory is not
reset.

.. list-table:: effect of each reset
   :header-rows: 1

   * - reset
     - compute domain
     - ``hclk`` domain
   * - ``rst_n`` alone
     - command ended, BUSY, NOT_PD, FAILED and X_VALID cleared, staging and Q
       buffers emptied, port state cleared
     - GRAM_ROWS and APPLY_ROWS kept; an outstanding CTRL or window access
       ends with ERROR; accesses that need the compute domain (CTRL writes
       and window accesses) get ERROR until it is out of reset
   * - ``hresetn`` alone
     - a running command goes on to its end; a window access in progress ends
       without effect on the host side; a CTRL write or window write in
       progress may or may not take effect in the compute domain, and STATUS
       shows whether a command started
     - registers to their reset values, AHB-Lite idle
   * - both
     - as ``rst_n``
     - as ``hresetn``

The memories are not cleared by either reset. After ``rst_n`` the running Gram
is undefined until a Gram pass with CLEAR, and an apply pass needs a factor
step first.

Clocks. Either clock may run slower than its rated period, in any ratio, and
the cycle counts given here hold at the rated periods. Outside reset either
clock may stop, but ``clk`` must run while a command is busy or while an
access that needs the compute domain is in progress.

Minimum lengths. ``rst_n`` must stay low for at least 8 ``hclk`` cycles and at
least 16 ``clk`` cycles. ``hresetn`` must stay low for at least 8 ``hclk``
cycles. These cover the two-flop synchronizers of the other clock, the
handshake on both sides and the pipelines.

Stream framing across a reset. The fabric source and the SpMM source must
abandon any partly sent row or packet when ``rst_n`` is asserted and restart at
the first beat of a new packet. The Q sink must drop an unfinished Q packet when
``rst_n`` is asserted, together with any beat that it takes while ``rst_n`` is
low (up to two beats before the domain enters reset), and take the next beat as
the first of a new packet. The
engine itself discards nothing after a reset: the first beat it takes is the
first beat of a packet.

Tile ports
----------

The tile ``bgo_tile`` has LANES lanes (2, or 1 in a one-lane build). Each lane
owns RF entries 8l to 8l+7 for its partial sums at two lanes; at one lane the
single lane uses entries 0 to 15. Entries 16 to 23 hold column k of X
(entry 16 + j holds X[j][k]).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock from the top tree; synchronous reset, low active, registered at
       the top
   * - ``tile_id``
     - in
     - 3
     - k, tied at the top
   * - ``op_a``
     - in
     - 32 x LANES
     - A operand of each lane, the same at every tile
   * - ``op_b``
     - in
     - 32 x LANES
     - B operand of each lane for this tile (W[r][k]); lane 0 carries X[j][k]
       during a load
   * - ``op_ctl``
     - in
     - 10 x LANES
     - micro-op of each lane: kind (bits 9:8), entry (7:4), term (3:1),
       first (0)
   * - ``ld_en``, ``ld_addr``
     - in
     - 1, 3
     - write X[ld_addr][k] from ``op_b`` lane 0 into entry 16 + ld_addr
   * - ``rd_en``, ``rd_addr``
     - in
     - 1, 5
     - readout request of an entry
   * - ``res_valid``, ``res_data``
     - out
     - 1, 32
     - readout result
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - test

Every input except ``clk``, ``scan_en``, ``test_mode`` and ``scan_in`` is
registered next to its pin, and ``res_valid`` and ``res_data`` come straight
from registers. The cycle in which a value is on a pin is called cycle t below.

Micro-ops. A lane executes fma(a, b, c) and writes the result to RF entry
``entry``:

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - a
     - b
     - c (first = 0)
     - c (first = 1)
   * - 0
     - idle
     - 
     - 
     - 
     - 
   * - 1
     - gram
     - ``op_a``
     - held B operand
     - RF[entry]
     - +0
   * - 2
     - apply
     - ``op_a``
     - RF[16 + term]
     - RF[entry]
     - -0
   * - 3
     - sum
     - RF[entry + 8]
     - 1.0
     - RF[entry]
     - RF[entry]

A gram op with entry bits 2:0 equal to 0 starts a row: the lane captures
``op_b`` in that cycle and holds it as the B operand until the next such op.
An apply op with term greater than ``tile_id`` is not executed and writes
nothing. A sum op uses entries 0 to 7 as the parity 0 sums and entries 8 to 15
as the parity 1 sums, so it is issued with entry = i.

Timing at the tile. An op on the pins in cycle t reads its RF operands in
cycle t+1 and writes its result at the end of cycle t+8, so the result is
readable by an op on the pins in cycle t+8 or later. An op on the pins in cycle
t+7 or earlier reads the old value. An X load on the pins in cycle t is
readable by an op on the pins in cycle t+1 or later.

Readout. ``rd_en`` on the pins in cycle t gives ``res_valid`` and the entry
``rd_addr`` on ``res_data`` in cycle t+2. An apply op with term 7 on the pins in
cycle t (executed or not) gives ``res_valid`` and the value of its entry in
cycle t+10, which is the finished Q[r][k] of that row. A Q readout and
``rd_en`` must not fall in the same cycle; the top issues ``rd_en`` only when no
apply pass is running.

The lane schedule used by the top in an apply pass is: lane l's n-th row takes
term j in cycle 8n + 9j + 4l (relative to the lane's start), in RF entry
8l + (n mod 8) (at one lane: entry n mod 8), so every cycle serves exactly one
term of one row. In a Gram pass lane l's n-th row takes element i in cycle
8n + i + 4l, in entry 8p + i for row parity p.
