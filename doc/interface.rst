mineola-dec interface
=====================

``mineola_dec`` takes ciphertext frames and key frames from the west on two 64-bit AXI4-Stream inputs and sends
one error frame for every ciphertext to the east. Control and status sit on a 32-bit AHB-Lite slave clocked by
hclk, and everything else runs on core_clk. This description gives what is seen at the ports and registers. The
algorithm, schedule and floorplan are in the specification (mineola-dec specification).

Ports
-----

The reset value is the value while the reset of the port's own domain is asserted.

.. list-table::
   :header-rows: 1
   :widths: 26 7 10 8 49

   * - Port
     - Dir
     - Clock
     - Reset
     - Function
   * - core_clk
     - in
     -
     -
     - Core clock, 8.70 ns
   * - core_rst_n
     - in
     - none
     -
     - Core reset, active low
   * - key_tdata[63:0], key_tvalid, key_tlast
     - in
     - core_clk
     -
     - Key stream
   * - key_tready
     - out
     - core_clk
     - 0
     - Key stream ready
   * - ct_tdata[63:0], ct_tvalid, ct_tlast
     - in
     - core_clk
     -
     - Ciphertext stream
   * - ct_tready
     - out
     - core_clk
     - 0
     - Ciphertext stream ready
   * - err_tdata[63:0], err_tvalid, err_tlast, err_reject
     - out
     - core_clk
     - 0
     - Error stream and the implicit-rejection flag for the hash engine
   * - err_tready
     - in
     - core_clk
     -
     - Error stream ready
   * - hclk
     - in
     -
     -
     - Fabric clock, 20.0 ns, asynchronous to core_clk
   * - hresetn
     - in
     - hclk
     -
     - AHB reset, active low
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hready, hwdata[31:0]
     - in
     - hclk
     -
     - AHB-Lite slave inputs
   * - hrdata[31:0]
     - out
     - hclk
     - 0
     - AHB-Lite read data
   * - hreadyout
     - out
     - hclk
     - 1
     - AHB-Lite transfer done
   * - hresp
     - out
     - hclk
     - 0
     - AHB-Lite response, 1 for ERROR
   * - irq
     - out
     - hclk
     - 0
     - Interrupt, active high, a level
   * - bist_start
     - in
     - core_clk
     -
     - SRAM BIST request on a rising edge
   * - bist_done
     - out
     - core_clk
     - 0
     - SRAM BIST finished
   * - bist_fail[6:0]
     - out
     - core_clk
     - 0
     - One fail bit per macro, valid while bist_done is high
   * - scan_en, test_mode
     - in
     -
     -
     - Scan shift enable and test mode, held at 0 in functional operation
   * - scan_in[7:0]
     - in
     - core_clk
     -
     - Scan chain inputs
   * - scan_out[7:0]
     - out
     - core_clk
     -
     - Scan chain outputs, each the last register of its chain

Every output is driven by a register. The scan chains are stitched into the netlist after the first global
placement, so in the RTL scan_out is 0. Chain 7 starts in the hclk domain, so scan_in[7] is captured by an hclk
register. Its budget is still given against core_clk, which is in phase with hclk in the shift mode, the only
mode in which the scan inputs are read.

Port timing
-----------

The budgets below are the external delays of the block's constraints. An input delay is the time that the
source takes after the clock edge, and an output delay is the time that the sink needs before the next edge.
Both count from the mean clock arrival at the block's registers, and every minimum delay is 0. In timing
analysis every input is driven by an sg13g2_buf_2 and every output is loaded with 15 fF.

.. list-table::
   :header-rows: 1
   :widths: 46 12 18 12 12

   * - Ports
     - Clock
     - Delay
     - func
     - shift
   * - key_tdata, key_tvalid, key_tlast, ct_tdata, ct_tvalid, ct_tlast, err_tready, bist_start
     - core_clk
     - input
     - 3.9 ns
     - 3.9 ns
   * - key_tready, ct_tready, err_tdata, err_tvalid, err_tlast, err_reject, bist_done, bist_fail
     - core_clk
     - output
     - 3.5 ns
     - 3.5 ns
   * - scan_in
     - core_clk
     - input
     - 3.9 ns
     - 10.0 ns
   * - scan_out
     - core_clk
     - output
     - 3.5 ns
     - 10.0 ns
   * - hsel, haddr, htrans, hwrite, hsize, hready, hwdata, hresetn
     - hclk
     - input
     - 10.0 ns
     - 10.0 ns
   * - hrdata, hreadyout, hresp, irq
     - hclk
     - output
     - 10.0 ns
     - 10.0 ns
   * - core_rst_n
     - none
     - bounded
     - one core_clk period
     - one core_clk period
   * - scan_en, test_mode
     - none
     - held
     - 0
     - 1

In the functional mode (func) core_clk has a period of 8.70 ns in the 115 MHz releases and 6.667 ns in the
150 MHz grade (release 2.0), and hclk has 20.0 ns in both. In the shift mode both clocks come from one 25 MHz
source (40.0 ns) in phase. The port budgets are the same in both grades, in nanoseconds. core_rst_n has no clock
outside the block. Its path to the two synchronizers that it feeds is bounded to one core_clk period (8.7 ns or
6.667 ns), and its release is not timed against either clock. hresetn is timed like an AHB input, so its
recovery and removal are checked against hclk. Cycle counts, latency and the register interface are the same
in both grades. Inside the block the SRAM clocks lead the core registers by 0.8 ns (115 MHz) or 1.1 ns
(150 MHz) at the slow corner; the lead is internal and changes neither the budgets nor the clock pins' timing.

Streams
-------

All three streams follow AXI4-Stream. A beat is transferred in a core_clk cycle in which tvalid and tready are
both high. Once err_tvalid is high, err_tvalid, err_tdata, err_tlast and err_reject hold until the beat is
taken. The block may wait for tvalid before it raises a ready, as AXI4-Stream allows.

A ciphertext frame is 12 beats, the last with ct_tlast. Bit i of the ciphertext is bit (i mod 64) of beat
(i div 64). A frame with ct_tlast on any other beat is malformed. A shorter frame is padded with zero words, and
the beats after the twelfth of a longer one are taken and dropped. A malformed frame is decoded at the same
latency as any other and rejected.

An error frame is 55 beats, the last with err_tlast. Bit i of the error vector is bit (i mod 64) of beat
(i div 64), and bits 63:32 of beat 54 are 0. err_reject is constant over the frame. It is 1 when the weight of
the error vector is not 64, when the error locator does not have degree exactly 64, or when the ciphertext
frame was malformed. Error frames leave in the order of their ciphertext frames, at about one beat every four
cycles.

The figures below hold at 8 Horner cells for every frame, valid, invalid or malformed, with err_tready held
high. Other cell counts follow the specification's schedule. The figures were measured at commit 3df7731 by the
top-level testbench, and the rise of err_tvalid and the BIST run by the unit testbenches of the output stage and
of the BIST. A stall on err_tready can add to the latency of the frame being sent.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Figure
     - Core cycles
   * - Latency from the accepted ct_tlast beat to the accepted err_tlast beat
     - 28,229
   * - From the accepted ct_tlast beat to the edge at which err_tvalid rises
     - 28,012
   * - Initiation interval II, from an accepted ct_tlast beat to the earliest next first beat
     - 14,404
   * - Back-to-back 12-beat frames, ct_tlast to ct_tlast
     - 14,415
   * - One SRAM BIST run, from its start to bist_done
     - 52,484

At 8.70 ns the back-to-back spacing gives about 7,974 decapsulations per second, and at 6.667 ns (the 150 MHz
grade) about 10,405.

Admission
---------

A ciphertext frame is in flight from its first accepted beat until its last error beat is accepted. ct_tready
rises for the first beat of a frame only when all of these hold:

* KEY_VALID is set, and no key frame has been offered or is being taken.
* No BIST is pending or running.
* At least II cycles have passed since the previous frame's ct_tlast beat. The next first beat can therefore
  be taken exactly II cycles after the previous TLAST.
* The frame admitted two frames earlier has sent its last error beat, because the new frame will fill its
  error buffer.

Once they all hold and ct_tvalid is high, the first beat is taken within 2 cycles. ct_tready then stays high
until the beat with ct_tlast has been taken, and the fixed schedule starts on that beat. ct_tready can fall again
before a first beat has been taken when one of the conditions stops holding. With err_tready held high the last
condition binds only above 8 cells. A stalled sink holds back admission through it, so no error data is
overwritten.

The control sees the stream inputs through a port register and bist_start through two sampling flops, so a
key frame or a BIST request closes admission a few cycles after it appears. A first ciphertext beat can still be
taken up to 2 cycles after a key frame is offered, and up to 3 cycles after bist_start rises. That ciphertext
frame is then served first, and the key frame or the BIST waits until it has finished. A frame is always
decoded with the key that was valid when its first beat was taken.

Key frames
----------

A key frame is 1,776 beats in the format of the specification (section Data formats). key_tready is low while
CTRL.KEY_LOAD_EN is 0, while a ciphertext frame is in flight, and while a BIST is pending or running. A
ciphertext frame that is only partly received counts as in flight, so it must reach its TLAST and finish before
a key frame is taken.

A key frame is offered when key_tvalid is high while KEY_LOAD_EN is set and no key frame is in progress. From
then on KEY_VALID is 0 and admission is closed. key_tready rises once no ciphertext frame is in flight and no
BIST is pending or running, and only after a cycle in which ct_tready was low, within 3 cycles. It stays high
until the beat with key_tlast has been taken.

The first 1,776 beats are written to the key banks, and any further beats are taken and dropped. A frame of
exactly 1,776 beats sets KEY_VALID and raises KEY_LOADED. A frame of any other length raises KEY_ERROR,
increments KEY_ERROR_COUNT and leaves the key invalid, so a new key frame must follow.

If KEY_LOAD_EN is cleared in the middle of a frame, by a write or by hresetn, key_tready falls and the frame
stalls until loading is enabled again. If it is cleared after a frame was offered but before its first beat,
the offer is withdrawn. In both cases the key stays invalid. A key frame offered while KEY_LOAD_EN is 0 waits at
the port and leaves the key as it is.

A key frame that has been offered but not started waits for a BIST that is pending or running. A key frame that
has started keeps key_tready high while a BIST request waits for it, because lowering it would leave both
waiting for each other. The BIST then starts after the key frame's TLAST and leaves the key invalid.

SRAM BIST
---------

A BIST is requested by a rising edge on bist_start. The port is sampled by two flops that the core reset
clears, so a level that is still high when core_rst_n is released also counts as a rising edge. At the request
bist_done and bist_fail clear and STATUS.BIST_RUNNING rises.

The BIST waits until no ciphertext frame is in flight and a key frame that has started has ended, with key_tready
and ct_tready low. It starts 6 cycles after the first core_clk edge that samples bist_start high on a drained
block, 5 cycles after the accepted err_tlast or key_tlast beat that it waits for, or 5 cycles after the end of the
run before it. It then clears KEY_VALID and tests the seven macros one at a time through their BIST ports with
March C- (w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0). Each macro is tested on a solid and on a
checkerboard background. The functional ports and the bit masks are not tested.

bist_done rises 52,484 cycles after the start with bist_fail valid, and both hold until the next request. The
BIST_DONE event is raised. The key banks then hold test patterns and the key is invalid, so a key frame must
follow.

.. list-table::
   :header-rows: 1

   * - bist_fail bit
     - Macro
   * - 0 to 3
     - Key banks 0 to 3 (u_key_bank0 to u_key_bank3)
   * - 4
     - Ciphertext buffer (u_ct_buf)
   * - 5, 6
     - Error buffers 0 and 1 (u_err_buf0, u_err_buf1)

A rising edge first sampled 2 or more cycles before the BIST starts joins it. A later one is kept. It clears
bist_done and bist_fail when it is seen, and another run starts 5 cycles after the first one ends. bist_done
then rises at the end of the first run, and bist_fail collects the failures of both runs, so a new request
should wait for bist_done.

Registers
---------

The register interface is an AHB-Lite slave on hclk with 32-bit registers at word addresses. haddr[11:2]
selects the register and haddr[1:0] is ignored. Bits not listed read as 0.

.. list-table::
   :header-rows: 1
   :widths: 9 20 8 12 51

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4D434445
     - Block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - Bit 0 KEY_LOAD_EN. Key frames are taken only while it is set.
   * - 0x008
     - STATUS
     - RO
     - 0
     - Status levels (table below)
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - Sticky events (table below). Writing 1 clears a bit, writing 0 leaves it.
   * - 0x010
     - IRQ_MASK
     - RW
     - 0
     - Bits 4:0 enable the matching IRQ_STATUS bits onto irq
   * - 0x014
     - DECAP_COUNT
     - RO
     - 0
     - 32-bit count of the error frames sent
   * - 0x018
     - REJECT_COUNT
     - RO
     - 0
     - 32-bit count of the error frames sent with err_reject set
   * - 0x01C
     - KEY_ERROR_COUNT
     - RO
     - 0
     - Bits 15:0 count key frames of the wrong length
   * - 0x020
     - BIST_RESULT
     - RO
     - 0
     - Bits 6:0 bist_fail, bit 8 bist_done
   * - 0x024 to 0xFFC
     - unused
     -
     - 0
     - Read as 0, writes ignored

CTRL and IRQ_MASK are hclk registers. The reset column gives their values after hresetn. IRQ_STATUS and the
three counters live in the core domain, so their reset values come from core_rst_n. The counters wrap to 0. No
register reads key material.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Name
     - Meaning
   * - 0
     - KEY_VALID
     - The key is valid. Set at the end of a key frame of exactly 1,776 beats. Cleared when a key frame is
       offered with KEY_LOAD_EN set, when a BIST starts (not at its request), and by a core reset.
   * - 1
     - BUSY
     - A ciphertext frame is in flight.
   * - 2
     - BIST_RUNNING
     - A BIST is pending or running, from its request to its end.
   * - 3
     - BIST_DONE
     - The level of bist_done.
   * - 4
     - CORE_IN_RESET
     - core_rst_n is low, seen through two hclk flops.

Bits 0 to 3 are core_clk levels seen through two-flop synchronizers. For example, a BIST requested with a valid
key while a frame is in flight waits for that frame, and STATUS then reads 0x7. The BIST's levels (BIST_RUNNING,
BIST_DONE and the bist_fail bits of BIST_RESULT) change together, so the register interface takes all nine only
when two hclk samples in a row agree. A read never shows part of a change, such as bist_done set without the
failure of the run's last read, and it shows a change of these bits two hclk cycles after bits 0 and 1 would show
it.

.. list-table:: IRQ_STATUS
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Name
     - Set when
   * - 0
     - DECAP_DONE
     - The err_tlast beat of a frame is accepted
   * - 1
     - REJECT
     - The err_tlast beat of a frame with err_reject set is accepted
   * - 2
     - KEY_LOADED
     - A key frame of exactly 1,776 beats ends
   * - 3
     - KEY_ERROR
     - A key frame of any other length ends
   * - 4
     - BIST_DONE
     - A BIST run ends

The DECAP_DONE event and the DECAP_COUNT increment happen together at the accepted err_tlast beat, and the REJECT
event and the REJECT_COUNT increment with them for a rejected frame. irq is high while any IRQ_STATUS bit is set
whose IRQ_MASK bit is set. It is formed in the core domain and crosses to hclk as a level, so it follows a change
of either within three core_clk edges and three hclk edges. irq is low in the hclk cycle after the OKAY of a W1C
that clears the last enabled bit.

Register access
---------------

A transfer is taken when hsel, hready and htrans[1] are high. IDLE and BUSY transfers, and cycles with hsel or
hready low, are not taken and get the zero-wait OKAY. SEQ is taken like NONSEQ. Only word transfers (hsize
0b010) are valid, and a transfer of any other size gets the ERROR response with no effect. The ERROR response
is the two-cycle form, hresp high with hreadyout low and then both high.

Accesses to the hclk registers take no wait states. These are reads of ID, CTRL, STATUS, IRQ_MASK,
BIST_RESULT and the unused words, writes of CTRL and IRQ_MASK, and writes to ID, STATUS, BIST_RESULT, the
counters and the unused words, which are ignored with OKAY, even during a core reset. A write takes effect at the
end of its data phase, and a read in the next transfer returns the new value. KEY_LOAD_EN acts in the core
within three core_clk edges.

Reads of IRQ_STATUS and of the counters, and writes of IRQ_STATUS, are core accesses. They cross to core_clk over a
four-phase handshake and take 4 to 7 wait states in every case, a wait for the previous acknowledge to fall
included, when the handshake's crossings add no delay (measured by the register-interface unit testbench at commit
3df7731). Each crossing may take up to one core period, and a delay there can add one wait state (4 to 8 in that
testbench's runs with its crossing model). The table gives the outcome wherever a core access meets another
access, an event or a reset. All of these were checked by that testbench.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - A W1C clears a bit in the core cycle in which its event occurs again
     - The event wins and the bit stays set
   * - A counter read in the core cycle in which the counter increments
     - Returns the value before the increment
   * - An IRQ_STATUS read in the core cycle in which an event sets a bit
     - Returns the value before the event
   * - A core access while the acknowledge of the previous one is still high
     - Waits until it has fallen
   * - The acknowledge and the core reset are seen in the same hclk cycle
     - ERROR
   * - A core access is waiting or under way when the core reset is seen
     - ERROR, and the request is withdrawn. If the core already did the access, the reset clears its effect.
   * - A core access while STATUS.CORE_IN_RESET is 1
     - ERROR without reaching the core
   * - A core access whose address phase is at the first or second hclk edge after core_rst_n rises
     - ERROR without reaching the core. At the third edge it may end either way (the synchronizer), and a later
       one is taken normally.
   * - hresetn during a core access
     - The transfer is dropped. The core does the access once or not at all, and never applies part of a W1C.
   * - Any access in the first hclk cycle after hresetn rises
     - Taken normally

Resets
------

Both resets are active low and asserted asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Reset
     - Release
     - Minimum length
   * - core_rst_n
     - At any time. The block synchronizes it to core_clk with two flops, and with test_mode high passes it
       straight through.
     - 8 core_clk cycles and 4 hclk cycles, with both clocks running
   * - hresetn
     - Synchronously to hclk, on an hclk edge within the 10 ns input budget
     - 4 hclk cycles

The minimum lengths keep a margin over what the design needs. core_rst_n must last more than about 52 ns
(60 ns with test_mode high), and hresetn more than 3 core_clk cycles with core_clk running, so that the core's
copies of CTRL and IRQ_MASK clear.

A core reset alone does the following.

* Every core register takes its reset value. The key becomes invalid, frames in flight are lost, the counters
  and IRQ_STATUS return to 0, and a BIST stops with bist_done and bist_fail at 0.
* ct_tready, key_tready and err_tvalid are low, so an error frame that was being sent ends without its
  err_tlast. No stream beat is taken while the reset lasts or, with test_mode low, at the first 3 core_clk edges
  after its release.
* The register interface keeps running. CTRL and IRQ_MASK keep their values and can be written. Core accesses
  end with ERROR as the table above gives. STATUS reads 0x10 during a long core reset, and irq falls.
* A bist_start level held high through the reset starts a BIST after the release.

An hclk reset alone does the following.

* CTRL and IRQ_MASK return to 0. KEY_LOAD_EN drops, so a key frame in progress stalls, and irq is low.
* hreadyout is 1, hresp and hrdata are 0, and no transfer is taken while hresetn is low.
* The core keeps decoding and sending. Events during the reset are counted and kept in IRQ_STATUS, so no count
  is lost or added.
* STATUS and BIST_RESULT pass synchronizers that hresetn clears, so reads whose address phase is at the first
  or second hclk edge after hresetn rises return 0, and those at the third or fourth edge also return 0 in STATUS
  bits 2 and 3 and in BIST_RESULT. CORE_IN_RESET reads 0 then even if the core is in reset.

With both resets asserted, each does what it does alone, and they can be released in either order. The key
is then invalid and KEY_LOAD_EN is 0, so KEY_LOAD_EN must be set and a key frame loaded before the first
ciphertext is admitted.

Scan
----

In the shift mode scan_en and test_mode are held at 1, both clocks run from one 25 MHz source, and each of the
eight chains shifts from scan_in[i] to scan_out[i] by one register per clock edge. With scan_en high every clock
gate is open, and with test_mode high core_rst_n clears the core registers without its synchronizer, so core_rst_n
must stay high during the shift. A chain stays in one clock domain, except the last, which starts in the hclk
domain and changes to core_clk once through a lockup latch. Chain lengths follow from the layout and are written
to the placement log, and to the log of the ECO stage of release 3.3, which adds 18 flops to the last chain. In functional operation scan_out follows the last register of its chain.

A capture cycle keeps test_mode high and brings scan_en low at least 20 ns before the capture edge, and raises it
no sooner than 10 ns after. At that edge each register behind a clock gate loads from its functional input if
the gate's enable is high and keeps its value if it is low, and a register on a free clock always loads. In
release 1.1 every gate was open in capture, because test_mode also opened it.
