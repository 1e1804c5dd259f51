Albula-PIMC interface
=====================

This note defines what is seen at the ports and registers of both levels, in enough detail to verify
the design from it. Cycle numbers count rising edges of ``clk`` unless ``reg_clk`` is named.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - 
     - north
     - main clock, 138.24 MHz (7.2338 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - main-domain reset, active low
   * - ``reg_clk``
     - in
     - 1
     - 
     - north
     - register-port clock, 50 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - register-port reset, active low
   * - ``tx_data``
     - in
     - 32
     - clk
     - west
     - transmit composite baseband, I in bits 31:16, Q in bits 15:0 (Q1.15)
   * - ``tx_valid``
     - in
     - 1
     - clk
     - west
     - ``tx_data`` and ``tx_path`` hold a word
   * - ``tx_path``
     - in
     - 2
     - clk
     - west
     - transmit path of the word
   * - ``res_data``
     - out
     - 32
     - clk
     - east
     - residual, I in bits 31:16, Q in bits 15:0
   * - ``res_valid``
     - out
     - 1
     - clk
     - east
     - ``res_data`` and ``res_branch`` hold a word
   * - ``res_branch``
     - out
     - 2
     - clk
     - east
     - receive branch of the word
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - north
     - request, four-phase handshake
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - north
     - write (1) or read (0)
   * - ``reg_addr``
     - in
     - 12
     - reg_clk
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - north
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - north
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - 
     - north
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - 
     - north
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 5
     - 
     - north
     - chains 0 to 3 on ``clk``, chain 4 on ``reg_clk``
   * - ``scan_out``
     - out
     - 5
     - 
     - north
     - chain outputs, not defined while ``scan_en`` is low

The ADC (``u_adc``) is inside the top. Its analog supplies ``AVDD`` and ``AVSS`` are top-level supply
pins on the south edge and have no signal ports.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and reset; ``rst_n`` is driven by the top's synchronized main reset and synchronized again
   * - ``basis_data``
     - in
     - 32
     - basis word, I in bits 31:16, Q in bits 15:0
   * - ``basis_valid``
     - in
     - 1
     - ``basis_data`` and ``basis_path`` hold a word
   * - ``basis_path``
     - in
     - 2
     - transmit path of the basis word
   * - ``rx_data``
     - in
     - 32
     - branch sample, I in bits 31:16, Q in bits 15:0, each the ADC's 14 bits sign-extended
   * - ``rx_valid``
     - in
     - 1
     - ``rx_data`` holds a sample
   * - ``res_data``
     - out
     - 32
     - residual, I in bits 31:16, Q in bits 15:0
   * - ``res_valid``
     - out
     - 1
     - ``res_data`` holds a residual
   * - ``cfg_param``
     - in
     - 64
     - static settings, see below
   * - ``cfg_load``
     - in
     - 1
     - one-cycle load request
   * - ``rb_sel``
     - in
     - 5
     - readback word select
   * - ``rb_data``
     - out
     - 32
     - readback word
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains

Every partition port is registered next to its pin.

Transmit bus
------------

A word is accepted in every cycle in which ``tx_valid`` is high. Each path delivers one word every
6 cycles on average (23.04 MS/s). Words of different paths may come in any order, at most one word per
cycle, and two words of one path must be at least 6 cycles apart. A closer pair breaks the
decimator's schedule, and the result is undefined.

A word on the pins in cycle t is taken only if ``CTRL.basis_en`` is 1 in cycle t + 1. The basis
generator counts the words of each path from reset and from every rise of ``basis_en``. Every third
word of a path (the third, sixth and so on) completes a decimator output, which is driven on the basis bus a fixed number of
cycles later (the basis latency, given in the specification under Transmit basis). At most one basis
word is on the bus in any cycle.

Residual bus
------------

For each frame with a residual, the top sends four words on consecutive cycles, branch 0 first, with
``res_valid`` high and ``res_branch`` set to the branch. A frame in which the partitions give no
residual (a frame with no ADC strobe) sends nothing. The first word leaves two cycles after the
partitions' residual register, so branch 3's word leaves 7 edges after the ADC capture edge. While
``res_valid`` is low, ``res_data`` and ``res_branch`` hold the last word, and they are zero after
``rst_n``. The residual bus is defined for ADC strobes at least 4 cycles apart, so that the four words
of two frames never overlap. At exactly 4 cycles the eight words leave on consecutive cycles.

ADC interface
-------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Timing at the macro pin
   * - ``clk``
     - in
     - 1
     - clock, from the main clock tree, at the same depth as the interface registers
   * - ``dout``
     - out
     - 112
     - valid 4.7 ns after ``clk`` rises, held at least 1.2 ns; channel c holds I in bits 28c+27 to 28c+14
       and Q in bits 28c+13 to 28c, 14-bit two's complement
   * - ``dvalid``
     - out
     - 1
     - as ``dout``; high for one cycle once per sample (every 18 cycles while enabled)
   * - ``ctrl``
     - in
     - 8
     - 4.7 ns setup and 0.4 ns hold at ``clk``; bit 0 enables the ADC, bits 7 to 1 are the gain step

Each pin carries 20 fF. ``dout`` and ``dvalid`` are captured in the top by flip-flops with no logic in
front, and these flip-flops drive the partitions' ``rx_data`` and ``rx_valid`` directly. Channel c
goes to partition ``u_branch<c>``.

Register port
-------------

The port runs on ``reg_clk`` with a four-phase handshake. The requester sets ``reg_we``, ``reg_addr``
and ``reg_wdata``, in the same ``reg_clk`` cycle as ``reg_req`` rises or earlier, and holds all four
until ``reg_ack`` rises. It then lowers
``reg_req``, and ``reg_ack`` falls after it. A new request may start once ``reg_ack`` is low. After a
read, ``reg_rdata`` holds the data from the rise of ``reg_ack`` until ``reg_req`` falls.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``reg_req`` seen high at a ``reg_clk`` edge to the register access in the main domain
     - 2 to 3 ``clk`` edges through the request synchronizer, then the access cycle
   * - access to the main domain's acknowledge
     - 1 cycle; 4 for a read of ``RB<b>_<s>``; 21 for ``LOAD<b>``
   * - main domain's acknowledge to ``reg_ack`` rising
     - 3 to 4 ``reg_clk`` edges (synchronizer, then the register driving ``reg_ack``)
   * - ``reg_req`` falls to ``reg_ack`` falling
     - the first ``reg_clk`` edge that sees ``reg_req`` low
   * - ``reg_ack`` falls to the start of the next request
     - the port waits internally until the main domain has lowered its acknowledge and this is seen
       in the ``reg_clk`` domain; a request raised earlier is held until then

A request that meets a main-domain reset is not lost, and ``reg_ack`` never acknowledges the same
request twice (see the resets in the specification).

A write is performed in the main domain in one cycle, so every register of one write changes in the
same cycle. A read captures all 32 bits in one cycle. ``reg_ack`` never rises while the main domain
is in reset, as seen through a synchronizer of ``rst_n`` in the ``reg_clk`` domain.

Register map
------------

Addresses are word addresses. An address not listed reads zero and ignores writes, and is
acknowledged like any other. Bits not listed in a register read zero and ignore writes, and a write to
a read-only register changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - read
     - 0x50494D43
     - constant
   * - 0x001
     - ``CTRL``
     - read/write
     - 0
     - bit 0 ``basis_en``: the basis generator accepts transmit words; while 0 it ignores them and
       holds its NCO phases, decimator phases and accumulators at their reset values
   * - 0x002
     - ``ADC_CTRL``
     - read/write
     - 0
     - bits 7:0 drive the ADC's ``ctrl`` pins (bit 0 enable, bits 7:1 gain step)
   * - 0x004 + p
     - ``NCO_FCW<p>``
     - read/write
     - 0
     - bits 23:0, frequency word of path p (p = 0 to 3); the phase advances by this value at each
       word of the path, 2^24 being one turn
   * - 0x010 + 4b
     - ``SRC_CFG<b>``
     - read/write
     - 0
     - staging copy of the load fields of branch b, ``cfg_param`` bits 31:0 (reserved bits 15:11 and
       31:27 read zero)
   * - 0x011 + 4b
     - ``LIVE<b>``
     - read/write
     - see below
     - live fields of branch b, ``cfg_param`` bits 63:32 (bits 31:20 read zero)
   * - 0x012 + 4b
     - ``LOAD<b>``
     - write
     - 
     - a write of any value copies ``SRC_CFG<b>`` into ``cfg_param`` bits 31:0 of branch b and pulses
       ``cfg_load``; reads zero
   * - 0x100 + 32b + s
     - ``RB<b>_<s>``
     - read
     - 
     - readback word s (0 to 31) of branch b, see below

The reset value of ``LIVE<b>`` is 0x00044A23 (freeze 1, ``step_w`` 1, ``step_g`` 2, ``loop_kp`` 4,
``loop_ki`` 9, ``pmin_log2`` 8). A branch therefore starts frozen. The main-domain reset returns every
register to its reset value.

The write to ``LOAD<b>`` is acknowledged only after the partition has performed the load, 20 cycles
after the pulse, so a second load of the same branch cannot overtake the first and ``cfg_param``
bits 31:0 stay stable until the partition has taken them. They change only at the next ``LOAD<b>``
write, which is at least two handshakes later, so a load that a resynchronization frame delays past
the acknowledge still takes the right fields.

Configuration vector
--------------------

``cfg_param`` has load fields, taken only when a load is performed, and live fields, sampled at slot
0 of every frame.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Kind
     - Meaning
   * - 7:0 (source 0), 23:16 (source 1)
     - ``delay``
     - load
     - integer delay D at the load, 16 to 240; a value outside is clamped to that range
   * - 9:8, 25:24
     - ``path``
     - load
     - transmit path that the source is bound to
   * - 10, 26
     - ``enable``
     - load
     - the source is in use; a disabled source drives a zero replica and never adapts
   * - 15:11, 31:27
     - 
     - 
     - reserved, zero
   * - 32
     - ``freeze``
     - live
     - no adaptive register of the branch is written while set; replicas and residuals go on
   * - 35:33
     - ``step_w``
     - live
     - tap step size, mu_w = 2^-(step_w+1)
   * - 38:36
     - ``step_g``
     - live
     - gain step size, mu_g = 2^-(step_g+1)
   * - 42:39
     - ``loop_kp``
     - live
     - proportional gain of the delay loop filter, 2^-loop_kp
   * - 46:43
     - ``loop_ki``
     - live
     - integral gain of the delay loop filter, 2^-loop_ki
   * - 51:47
     - ``pmin_log2``
     - live
     - power floor P_min = 2^pmin_log2, in basis units squared
   * - 63:52
     - 
     - 
     - reserved, zero

A load performed at slot 0 of a frame clears both sources' adaptive state (taps zero, gain 1 + 0j,
power estimate P_min, loop integrator zero), sets each delay to the loaded D with a zero fraction, and
starts the four-frame refill described in the specification.

Readback words
--------------

``rb_sel`` selects one word of the partition. Words 0 to 15 belong to source 0 and words 16 to 31 to
source 1, at the same offsets. The word is registered in the partition and then in the top, and the
whole word is taken in one cycle from registers that change together, so each word is a consistent
value from one frame. Reading several words as one set needs ``freeze``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Content
   * - 0
     - delay, D in bits 23:16 and the fraction mu in bits 15:0; bit 31 is set while the source is active
   * - 1
     - gain g, I in bits 31:16 and Q in bits 15:0 (bits 17:2 of each 18-bit component)
   * - 2 + k
     - tap w_k (k = 0 to K-1), I in bits 31:16 and Q in bits 15:0 (bits 17:2 of each component)
   * - 7
     - delay loop integrator, sign-extended
   * - 8
     - power estimate P
   * - others
     - zero

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write to ``SRC_CFG<b>`` or ``LIVE<b>`` while a load of branch b is pending
     - cannot happen, because the port serves one request at a time and the ``LOAD<b>`` write is
       acknowledged only after the load
   * - write to ``LIVE<b>`` in any slot of a frame
     - the new value is used from the first slot 0 that comes at least 3 cycles after the access cycle; which
       frame that is depends on the slot, and the order is free
   * - ``LOAD<b>`` in any slot of a frame
     - the load is performed at the first slot 0 that comes at least 3 cycles after the access cycle
       (2 cycles after the ``cfg_load`` pulse is on the partition pin); it is never lost
   * - readback of a word while the branch adapts
     - the word is whole, either from before or from after the frame's update; which one depends on the
       slot, and the order is free
   * - any access while ``rst_n`` is asserted
     - not acknowledged; the request is served after the main reset ends, on the reset register values
   * - ``rst_n`` asserted after ``reg_ack`` has risen
     - the transfer completes with the data read before the reset; the request is not served again
   * - ``rst_n`` asserted after the main domain has acknowledged but before ``reg_ack`` has risen
     - the acknowledge is discarded and the request is served again after the main reset ends, on the
       reset register values; a write is then in effect, a read returns the value after the reset
   * - write to ``NCO_FCW<p>`` while path p sends words
     - each word advances the phase by the value held in the cycle after the word was on the pins;
       which word first uses the new value depends on the crossing, and the order is free
   * - write to ``CTRL`` while words arrive
     - a word is taken only if ``basis_en`` is 1 in the cycle after it was on the pins; the write is in
       effect before ``reg_ack`` rises, so words sent after ``reg_ack`` is seen high get the new value
   * - ``reg_rst_n`` asserted during a transfer
     - the transfer either completes in the main domain with its own address and data or does not happen;
       ``reg_ack`` is low after the reset and the requester starts again
   * - both sources bound to one transmit path
     - allowed; the bank serves both sources' reads and its write in one frame
   * - basis word arriving in a read slot
     - held in the bank's write buffer and written in the next free slot
