..
   ===========================================================================
   interface.rst : ports and registers of the regenerator
   ===========================================================================

=========================
REGEN ports and registers
=========================

1 Ports
=======

Every output is driven by a flip-flop, and every input ends at a
flip-flop's data or enable input. There is no combinational path from an
input port to an output port. The ports are listed below by interface.

1.1 Clocks, resets and test control
-----------------------------------

The clock, reset and test ports are listed below.

==================  ===  =====  ============================================
Port                Dir  Width  Function
==================  ===  =====  ============================================
``clk_core``        in   1      120 MHz main clock
``clk_cfg``         in   1      60 MHz register clock, synchronous with
                                clk_core
``clk_smp``         in   1      100 MHz converter clock, asynchronous
``scan_clk``        in   1      25 MHz test clock
``rst_core_n``      in   1      core reset, active low, asynchronous
``rst_cfg_n``       in   1      register reset, active low, asynchronous
``rst_smp_n``       in   1      converter-side reset, active low,
                                asynchronous
``scan_mode``       in   1      test mode, static
``scan_en``         in   1      scan shift enable
``scan_cap_core``   in   1      clk_core fires in this capture window
``scan_cap_smp``    in   1      clk_smp fires in this capture window
``scan_in``         in   8      scan chain inputs
``scan_out``        out  8      scan chain outputs
==================  ===  =====  ============================================

1.2 Decoder symbols (clk_core)
------------------------------

The symbol interface is a valid/ready stream.

==================  ===  =====  ============================================
Port                Dir  Width  Function
==================  ===  =====  ============================================
``sym_valid``       in   1      symbol present
``sym_ready``       out  1      symbol accepted at this edge if valid
``sym_pair``        in   3      pair index
``sym_i``           in   6      in-phase symbol, two's complement
``sym_q``           in   6      quadrature symbol, two's complement
==================  ===  =====  ============================================

A symbol whose pair index is ``NUM_PAIRS`` (6) or above is accepted and
discarded.

1.3 Residual in (clk_smp)
-------------------------

The residual stream has no back-pressure. Residuals arrive in pair order,
one for each reference sample that the converter consumed. The residual of
pair ``p``'s sample ``r`` is presented after the clk_smp edge that consumes
sample ``r + RES_LATENCY`` of pair ``p`` and within 4 clk_smp cycles of it.
A residual whose pair index is 6 or above is ignored.

==================  ===  =====  ============================================
Port                Dir  Width  Function
==================  ===  =====  ============================================
``res_valid``       in   1      residual present
``res_pair``        in   3      pair index
``res_i``           in   16     in-phase residual
``res_q``           in   16     quadrature residual
==================  ===  =====  ============================================

A residual stream that follows this rule never fills the residual FIFO. A
residual that is missing although the converter goes on is a protocol error
and leaves its pair one sample short until the next start (specification
section 3.6). A converter that stops returning residuals altogether makes the
scheduler issue each pair open loop after ``TIMEOUT``.

1.4 Reference out (clk_smp)
---------------------------

The reference stream is a valid/ready stream pulled by the converter.

==================  ===  =====  ============================================
Port                Dir  Width  Function
==================  ===  =====  ============================================
``ref_valid``       out  1      sample present
``ref_ready``       in   1      sample taken at this edge if valid
``ref_pair``        out  3      pair index
``ref_i``           out  16     in-phase reference
``ref_q``           out  16     quadrature reference
==================  ===  =====  ============================================

1.5 AXI4-Lite (clk_cfg)
-----------------------

The register slave follows AXI4-Lite with a 12-bit byte address and 32-bit
data. ``AWPROT`` and ``ARPROT`` are not implemented.

==================  ===  =====  ============================================
Port                Dir  Width  Function
==================  ===  =====  ============================================
``s_axi_awvalid``   in   1      write address valid
``s_axi_awready``   out  1      write address ready
``s_axi_awaddr``    in   12     write byte address
``s_axi_wvalid``    in   1      write data valid
``s_axi_wready``    out  1      write data ready
``s_axi_wdata``     in   32     write data
``s_axi_wstrb``     in   4      byte strobes
``s_axi_bvalid``    out  1      write response valid
``s_axi_bready``    in   1      write response ready
``s_axi_bresp``     out  2      ``OKAY`` (0) or ``SLVERR`` (2)
``s_axi_arvalid``   in   1      read address valid
``s_axi_arready``   out  1      read address ready
``s_axi_araddr``    in   12     read byte address
``s_axi_rvalid``    out  1      read data valid
``s_axi_rready``    in   1      read data ready
``s_axi_rdata``     out  32     read data
``s_axi_rresp``     out  2      ``OKAY`` (0) or ``SLVERR`` (2)
==================  ===  =====  ============================================

The slave handles one write and one read at a time. The write address and
data may arrive in either order or together. Address bits 1:0 are ignored.
An access to an address that is not in the map returns ``SLVERR`` and reads
as 0. A write and a read that meet on one register in the same cycle are
both carried out, and the read returns the value from before the write. A
B or R beat is presented until it is taken and is taken exactly once,
because ``s_axi_bready`` and ``s_axi_rready`` drive the load enables of
their output registers directly.

2 Registers
===========

All registers are 32 bits wide at word addresses. Per-pair fields and
registers exist for pair indices 0 to 7, and those of pairs 6 and 7 read
as 0. Reset values are those
after ``rst_cfg_n``. Fields not listed read as 0 and ignore writes. RW
fields honour ``s_axi_wstrb``. W1C bits are cleared by writing 1.

2.1 Register map
----------------

The map is listed below.

=======  =================  ====  ==============================================
Offset   Name               Type  Contents
=======  =================  ====  ==============================================
0x000    ``ID``             RO    0x5247_4E31
0x004    ``CTRL``           RW    bit 0 ``RUN``, bit 1 ``ROLLOFF``,
                                  bit 2 ``LOOP_HOLD``; reset 0
0x008    ``STATUS``         RO    bits 7:0 lock per pair, bits 15:8 consuming
                                  per pair, bit 16 command busy
0x00C    ``FLAGS``          W1C   bits 7:0 underrun per pair, bits 15:8
                                  open loop per pair
0x010    ``RATE_NOM``       RW    nominal rate; reset 0x8000_0000
0x014    ``LOOP_GAIN``      RW    bits 3:0 ``KP``, bits 11:8 ``KI``;
                                  reset 0x0000_0208
0x018    ``RES_LATENCY``    RW    bits 3:0, 1 to 15; reset 2
0x01C    ``RING_DELAY``     RW    bits 5:0, 1 to 63; reset 32
0x020    ``LOCK_THRESH``    RW    bits 17:0; reset 1024
0x024    ``TIMEOUT``        RW    bits 15:0, clk_core cycles; reset 1000
0x040    ``COEF_ROW``       RW    bits 8:0 row address; reset 0
0x044    ``COEF_WDATA0``    RW    row bits 31:0
0x048    ``COEF_WDATA1``    RW    row bits 63:32
0x04C    ``COEF_WDATA2``    RW    row bits 95:64
0x050    ``COEF_WDATA3``    RW    row bits 127:96
0x054    ``COEF_WDATA4``    RW    bits 15:0, row bits 143:128
0x058    ``COEF_CMD``       WO    1 write row, 2 read row; other values
                                  are ignored with ``OKAY``
0x060    ``COEF_RDATA0``    RO    read row bits 31:0
0x064    ``COEF_RDATA1``    RO    read row bits 63:32
0x068    ``COEF_RDATA2``    RO    read row bits 95:64
0x06C    ``COEF_RDATA3``    RO    read row bits 127:96
0x070    ``COEF_RDATA4``    RO    bits 15:0, read row bits 143:128
0x080    ``OCCUPANCY0..7``  RO    bits 6:0 ring occupancy of pair n, at
                                  0x080 + 4n
0x0A0    ``RATE0..7``       RO    current rate of pair n, at 0x0A0 + 4n
=======  =================  ====  ==============================================

2.2 Register behaviour
----------------------

The write response of a ``COEF_CMD`` access is returned once the core has
carried out the command. While the core domain is in reset, or if its
handshake is cleared while the response is open, the access ends with
``SLVERR``. A command that was already registered at the macros when the
handshake was cleared is still carried out, so after ``SLVERR`` the row may
hold its old or its new contents and must be written again or read back. ``STATUS`` bit 16 is high from the
command's acceptance to its completion.

Core-domain state (lock, consuming, occupancy, rates, read row, flags) is
sampled directly at each clk_cfg edge, which is also a clk_core edge. A
W1C write clears its bits at the first clk_core edge of the clk_cfg cycle
that follows the write handshake. An underrun or open-loop event at that
edge or the next one leaves the bit set.

Every other clk_cfg register reaches the core through a registered copy,
which changes at the third clk_core edge after the write handshake. A
fetch uses ``CTRL.ROLLOFF`` as the copy holds it at S0. A loop update
samples ``LOOP_GAIN`` and ``LOCK_THRESH`` in its second stage and
``RATE_NOM`` in its fourth, so one update can see an old gain with a new
nominal rate when a write falls between them. ``RES_LATENCY`` and ``RING_DELAY`` are meant to be changed only
while ``RUN`` is 0 or the loops are held.

3 Requests that meet
====================

The outcome where requests can meet on one address or resource is given
below.

=======================================  =====================================
Case                                     Outcome
=======================================  =====================================
coefficient command and output fetch     the fetch has priority, the command
in one cycle                             takes the next cycle with no fetch
coefficient write to the selected set    allowed; fetches before the write
during traffic                           cycle see the old row and later ones
                                         the new row, never a mixed tap
AXI write and read of one register in    read returns the old value
the same cycle
``COEF_CMD`` while a command is open     the second write waits for the first
                                         to complete (its AW and W are not
                                         accepted)
symbol for a full ring                   ``sym_ready`` is already low, no
                                         symbol is lost
symbol advance with an empty ring        zero symbol, underrun flag, deficit
                                         (specification section 3.2)
W1C write and a new event together       the bit stays set
missing residual (protocol error)        pair one sample short until the
                                         next start
reset of one domain during a transfer    specification section 4.2
=======================================  =====================================
