Test
====

The test logic has three parts. Full scan covers every flop of the core, APB and forward domains. A March C- memory BIST (MBIST) checks all eleven SRAMs at the core clock. The 1149.1 TAP starts MBIST, reads its result and steers the boundary register in the pad ring. The TAP itself is the one block left off the scan chains, because it controls test. The reset synchronizers and the clock gates carry the hooks that scan needs.

Reset synchronizers
-------------------

Every clock domain except the TAP takes its reset through ``cs_reset_sync``. The reset asserts asynchronously at the pin. The release passes through two flops on the domain's own clock, so the logic leaves reset on the second rising edge after the pin rises. The TAP is reset straight from ``trst_n`` because a TAP must be resettable without a running ``tck``.

.. list-table::
   :header-rows: 1

   * - Domain
     - Pin
     - Synchronizer
   * - core, top
     - ``rst_n``
     - one in the top
   * - core, each antenna partition
     - ``rst_n``
     - one inside each partition
   * - APB
     - ``presetn``
     - one in the top
   * - forward bus
     - ``fwd_rst_n``
     - one inside ``cs_fwd_pipe``
   * - TAP
     - ``trst_n``
     - none

While ``test_mode`` is 1 the output follows the pin directly, so the tester controls every flop's reset during scan. The output is ``rst_n_in AND (test_mode OR release)``. We use this form rather than a multiplexer because the synchronizer's own flops are cleared whenever the pin is low, and the AND-OR cannot glitch low when ``test_mode`` changes while the domain is running.

Signals that cross between clocks go through ``cs_sync``, two flops per bit with reset value 0, or through a handshake built from it. Each bit is synchronized on its own, so a multi-bit value crosses only when it is quasi-static. The MBIST status below is the one such value in the test logic.

Scan
----

The flow replaces every flop of the core, APB and forward domains by a scan flop and stitches the chains. In the RTL the scan outputs are tied to 0 and the scan inputs are unread. There are 32 chains, each on one clock domain and at most 1,500 flops long, and no chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - ``scan_in``/``scan_out`` bits
     - Chains
     - Clock
   * - [5:0]
     - top, core domain
     - ``clk``
   * - [6]
     - top, APB domain
     - ``pclk``
   * - [7]
     - top, forward bus
     - ``fwd_clk``
   * - [8+6a+5:8+6a]
     - antenna partition a (a = 0 to 3)
     - ``clk``

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - as specified for each domain
   * - shift
     - 1
     - 1
     - ``clk``, ``pclk`` and ``fwd_clk`` at 40 ns (25 MHz)
   * - capture
     - 0
     - 1
     - capture pulses from the tester

Every clock gate is a ``cs_clock_gate`` around the kit's ``sg13g2_slgcp_1``, with ``scan_en`` on its test enable, so the gate is open during shift whatever its functional enable holds. With ``test_mode`` at 1 the reset synchronizers are bypassed, and ``rst_n``, ``presetn`` and ``fwd_rst_n`` are held high by the tester during shift and capture.

``scan_en`` and ``test_mode`` are buffered only and never registered, also at the partition boundary. A register behind ``scan_en`` would itself sit on a chain, so a shifted pattern would switch the enable off in the middle of a load.

MBIST
-----

Engine
~~~~~~

``cs_mbist`` drives N SRAMs through the macros' own BIST ports, all with the same operations. The top has one engine for its three SRAMs and each partition has one for its two ring SRAMs. The partition's engine is clocked through a clock gate that is open from a start until one cycle after the engine's busy flag falls, since all its registers hold while it is idle. The gate's enable is built from registers on the free-running clock (the start, the start one cycle later and busy one cycle later). The engine runs March C- twice, first with a solid background and then with a checkerboard that alternates from word to word, and writes with the byte mask all ones.

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - 1
     - up
     - write D
   * - 2
     - up
     - read D, write ~D
   * - 3
     - up
     - read ~D, write D
   * - 4
     - down
     - read D, write ~D
   * - 5
     - down
     - read ~D, write D
   * - 6
     - up
     - read D

.. list-table::
   :header-rows: 1

   * - Pass
     - D at even words
     - D at odd words
   * - solid
     - 0x00000000
     - 0x00000000
   * - checkerboard
     - 0x55555555
     - 0xAAAAAAAA

One operation is issued per cycle, so a pass takes 10 x 256 = 2,560 cycles. The engine registers its BIST controls, the SRAM returns read data after the edge that samples the read, and the engine registers that data in the next cycle and compares it in the cycle after. A mismatch sets the SRAM's own fail bit, which stays set to the end of the run. ``bist_en`` is high exactly while the engine is busy, so the SRAMs ignore their functional ports for the whole run.

``done`` rises 5,123 cycles after the edge that takes ``start``, which is 5,120 operations and three cycles to drain the read check. It stays high until the next start, and the fail bits are valid with it. The engine ignores ``start`` while it is busy.

Starting a run
~~~~~~~~~~~~~~

``cs_mbist_ctrl`` runs the whole test. A start comes from the register block (writing 1 to CTRL[8], delivered as a one-cycle pulse in the core domain) or from the TAP (a 1 updated into MBIST_CTRL). Because a March test overwrites the rings, the FFT buffer and the report queue, a start is taken only while the core reports idle: search, tracking and read-back idle and the report queue empty.

.. list-table::
   :header-rows: 1

   * - Start arrives while
     - Outcome
   * - idle, no run
     - Accepted. Busy rises, and done, the fail bits and the refused flag clear.
   * - not idle, no run
     - Refused. Nothing runs, and the refused flag sets until a start is accepted or the core is reset.
   * - a run is in progress
     - Ignored, neither refused nor queued.
   * - from APB and TAP in the same cycle
     - One run.

So however the two sources overlap, there is one run, and both interfaces show its busy, done and fail bits.

Run and end
~~~~~~~~~~~

An accepted start pulses the top engine and all four partitions' ``mbist_start`` in the same cycle, so the seven engines run together. The controller registers the partitions' ``mbist_busy``, ``mbist_done`` and ``mbist_fail`` at its inputs and takes an engine as finished once it has been seen busy and then shows done. Each engine's fail bits are stored as it finishes. An engine that has not finished 8,191 cycles after the start counts as failed on all its SRAMs, so a partition that never answers cannot hang the test.

When the last engine has finished, the controller waits 8 cycles so the fail bits settle, pulses ``clear`` for one cycle, and on the next edge drops ``busy`` and raises ``done``. ``clear`` falls in the last cycle of busy, so the search and tracking enables, which the top holds at 0 during a run, are released only after the clear. The top turns ``clear`` into ``cfg_clear`` to every partition (correlator, ring freeze and overrun state) and also empties the report queue and resets the tracker.

With one register at each partition pin between the controller and the partition's engine, ``busy`` lasts 5,137 core cycles, which is 37.2 us at 7.233 ns. Each further register stage on the start path or the status path adds one cycle.

TAP
---

``cs_tap`` is a standard 1149.1 controller on ``tck``. ``tms`` and ``tdi`` are sampled on the rising edge. ``trst_n`` puts the controller in Test-Logic-Reset asynchronously, and five rising edges with ``tms`` high reach it from any state. Test-Logic-Reset loads IDCODE as the instruction.

Instructions
~~~~~~~~~~~~

The instruction register is 4 bits. It captures 0001 in Capture-IR, shifts from ``tdi`` towards ``tdo`` with bit 0 out first, and the new instruction takes effect on the falling edge of ``tck`` in Update-IR.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
     - Captures
   * - 0000
     - EXTEST
     - boundary register in the pad ring
     - ring
     - pad values, through ``bsr_capture``
   * - 0001
     - SAMPLE/PRELOAD
     - boundary register in the pad ring
     - ring
     - pad values, through ``bsr_capture``
   * - 0010
     - IDCODE
     - identification
     - 32
     - 0x1A5C5001
   * - 1000
     - MBIST_CTRL
     - start request
     - 1
     - the pending request
   * - 1001
     - MBIST_STATUS
     - MBIST result
     - 14
     - the synchronized status
   * - every other code
     - BYPASS
     - bypass
     - 1
     - 0

Data registers
~~~~~~~~~~~~~~

Every data register shifts from ``tdi`` towards ``tdo`` with bit 0 out first. The internal registers share one 32-bit shift register, and ``tdi`` enters at the top bit of the selected length.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
   * - IDCODE
     - [31:28]
     - version, 1
   * -
     - [27:12]
     - part number, 0xA5C5
   * -
     - [11:1]
     - manufacturer, 0x000
   * -
     - [0]
     - 1
   * - MBIST_STATUS
     - [10:0]
     - fail bits, in the order of MBIST_RESULT
   * -
     - [11]
     - done
   * -
     - [12]
     - busy
   * -
     - [13]
     - refused
   * - MBIST_CTRL
     - [0]
     - a 1 in Update-DR starts MBIST

The MBIST_CTRL update raises a request that crosses into the core domain as a four-phase handshake. The core synchronizes the request, starts on its rising edge and returns the synchronized level as the acknowledge, and the TAP drops the request once the acknowledge has come back through its own synchronizer. While the core is out of reset the request falls at the third rising ``tck`` edge after the one that leaves Update-DR, and MBIST_CTRL captures 1 until then. The core takes a start only after it has seen the request low since its reset, so a request held through a core reset, which the core in reset cannot acknowledge, is acknowledged after the release and runs nothing. A second 1 updated before it completes is dropped, which the one-run rule would discard anyway. We avoid a toggle here on purpose, because ``trst_n`` returning a toggle flop from 1 to 0 would look like a new start to the core. A ``trst_n`` during the handshake drops a request that the core has not yet seen.

The MBIST status crosses as 14 separate synchronized bits. This is safe because the status is quasi-static. The fail bits are final 9 core cycles before ``done`` rises, and nothing changes again until the next start, so a capture that shows done set always shows the final fail bits. A capture taken within a few cycles of a start can mix old and new busy and done values. Software polls until done is set and then uses the fail bits from the same capture.

TDO timing
~~~~~~~~~~

``tdo`` and ``tdo_en`` come from flops on the falling edge of ``tck``. ``tdo_en`` is high from the falling edge in Shift-IR or Shift-DR to the falling edge after the controller leaves that state, so the pad drives TDO only while data is shifted. ``tdo`` holds its last value outside the shift states and is 0 after ``trst_n``. In Shift-DR with EXTEST or SAMPLE/PRELOAD, ``tdo`` takes ``bsr_scan_in``, sampled on the falling edge.

Boundary register control
~~~~~~~~~~~~~~~~~~~~~~~~~

The boundary register sits in the pad ring. While EXTEST or SAMPLE/PRELOAD is the instruction, the TAP drives its controls from flops on the rising edge of ``tck``, each high for the whole ``tck`` cycle in which the controller is in the named state. With any other instruction they stay low.

.. list-table::
   :header-rows: 1

   * - Port
     - High
   * - ``bsr_capture``
     - in Capture-DR
   * - ``bsr_shift``
     - in every Shift-DR cycle
   * - ``bsr_update``
     - in Update-DR
   * - ``bsr_mode``
     - while EXTEST is the instruction (changes with the instruction, on the falling edge in Update-IR, and falls in Test-Logic-Reset)
   * - ``bsr_scan_out``
     - always equal to ``tdi``
