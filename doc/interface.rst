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

``scan_out`` carries no function outside shift. The RTL ties it to 0, while
the stitched netlist drives it from the last flip-flop of each chain in
every mode, so a neighbour must ignore it unless ``scan_mode`` and
``scan_en`` are high.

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
discarded. ``sym_ready`` is one signal for all pairs, so a ring that is
full holds back the symbols of every pair (section 3.4).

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
and leaves its pair one sample short until the next start, the next reset
of either crossing FIFO or the pair's next open-loop fetch (specification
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

Every sample taken is owed one residual on the ``res_`` port. The converter
must therefore hold ``ref_ready`` low whenever it will not return the
residuals of what it takes, for example while it is stopped or in its own
reset. A sample taken and never answered leaves its pair one sample short
(specification section 3.6).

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

The slave handles one write and one read at a time, and the two channels
are independent. The write address and data may arrive in either order or
together. A write takes effect at the clk_cfg edge after the one at which
the slave holds both its address and its data (the write handshake), and
its response is presented from that edge, or for a coefficient command once
the command is carried out (section 2.2). A read samples its register at
the clk_cfg edge after its address is taken. The next write address and
data are taken only once the previous response has been taken. The next
read address is taken only once the previous read data has been taken.

Address bits 1:0 are ignored. An access to an address that is not in the
map returns ``SLVERR`` and reads as 0. A B or R beat is presented until it
is taken and is taken exactly once, because ``s_axi_bready`` and
``s_axi_rready`` drive the load enables of their output registers directly.

2 Registers
===========

All registers are 32 bits wide at word addresses. Per-pair fields and
registers exist for pair indices 0 to 7, and those of pairs 6 and 7 read
as 0. The reset values of RW registers are those after ``rst_cfg_n``. The
RO contents that come from the core domain take their reset values with
``rst_core_n`` (0x8000_0000 for each rate, 0 for every other field). Fields
not listed read as 0 and ignore writes. A write to an
RO register is ignored and answered with ``OKAY``. Every write honours
``s_axi_wstrb``, and in ``FLAGS`` and ``COEF_CMD`` a byte that is not
strobed counts as 0. W1C bits are cleared by writing 1.

2.1 Register map
----------------

The map is listed below.

=======  =================  ====  ==============================================
Offset   Name               Type  Contents
=======  =================  ====  ==============================================
0x000    ``ID``             RO    0x5247_4E38 in release 2.2 (0x5247_4E37
                                  in 2.1, 0x5247_4E33 in 2.0, 0x5247_4E32
                                  in 1.2, 0x5247_4E31 in 1.1)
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
0x028    ``REF_MUTE``       RW    bit n mutes pair n's reference, bits 5:0;
                                  reset 0; release 1.2 on
0x040    ``COEF_ROW``       RW    bits 8:0 row address; reset 0
0x044    ``COEF_WDATA0``    RW    row bits 31:0; reset 0
0x048    ``COEF_WDATA1``    RW    row bits 63:32; reset 0
0x04C    ``COEF_WDATA2``    RW    row bits 95:64; reset 0
0x050    ``COEF_WDATA3``    RW    row bits 127:96; reset 0
0x054    ``COEF_WDATA4``    RW    bits 15:0, row bits 143:128; reset 0
0x058    ``COEF_CMD``       WO    1 write row, 2 read row; other values
                                  are ignored with ``OKAY``; reads as 0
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

Core-domain state (lock, consuming, occupancy, rates, read row, flags) is
sampled directly at each clk_cfg edge, which is also a clk_core edge, so a
read returns it as it stood just before that edge.

Every other clk_cfg register reaches the core through a registered copy,
which changes at the third clk_core edge after the write handshake, one
clk_core cycle after the response is presented. A fetch uses
``CTRL.ROLLOFF`` as the copy holds it at S0. A loop update takes
``LOOP_GAIN`` and ``LOCK_THRESH`` in its second stage (L2) and ``RATE_NOM``
in its third (L3). ``RES_LATENCY`` is changed only while
``RUN`` is 0, and ``RING_DELAY`` only while ``RUN`` is 0 or ``LOOP_HOLD`` is
set. A fetch is muted when its pair's bit
of the ``REF_MUTE`` copy is set at S0 (specification section 3.10), so
the write that sets or clears a bit acts on each pair's first fetch whose
S0 falls at or after that third edge.

``REF_MUTE`` exists from release 1.2 (``ID`` ending in 0x32 or above). In
release 1.1 ``ID`` ends in 0x31 and offset 0x028 is not in the map and
answers ``SLVERR``, so software reads ``ID`` before it uses the mute. Bits
7:6 of ``REF_MUTE`` belong to pairs that the build does not have, so they
read 0 and ignore writes. Releases 2.0 and 2.1 have the same register
map as 1.2. The ``ID`` of 2.0 ends in 0x33 because the open-loop rule of
specification section 3.6 changed, and that of 2.1 ends in 0x37 because a
stop now empties the crossing FIFOs (specification section 3.6), so that
software of 2.1 needs no drain before a start. The value 0x37 sets a single
bit of the read data, which the metal-only change could make on its spare
cells. Release 2.2 has the same map and ends in 0x38. Its windows take
every symbol that the four-edge rule of specification section 3.2 covers,
where earlier releases could take a zero for such a symbol while other
pairs' ring reads were waiting.

A W1C write to ``FLAGS`` acts at the same third clk_core edge. The bits
written with 1 are cleared there unless their event occurs at that edge.

The write response of a ``COEF_CMD`` access is returned once the core has
carried out the command, and ``STATUS`` bit 16 is high from the clk_cfg
edge after the write handshake to the completion. While the core domain is
in reset the access ends with ``SLVERR`` at once. If the command handshake
is cleared while the response is open, the access also ends with
``SLVERR``, but a command that had already reached the macros is still
carried out, so after ``SLVERR`` the row may hold its old or its new
contents and must be written again or read back. The read row
(``COEF_RDATA0`` to ``COEF_RDATA4``) is cleared by a core reset, while the
coefficients themselves survive it.

3 Requests that meet
====================

The outcome wherever requests can meet on one address or resource is given
below. Each outcome was read from the RTL at the RTL freeze.

3.1 Register slave
------------------

The cases of the AXI slave are listed below.

=========================================  =========================================
Case                                       Outcome
=========================================  =========================================
write and read of one register, the        the read returns the value before the
read address taken at the write            write, and the write is carried out
handshake edge (AW, W and AR together)
the same, the read address taken one       the read returns the new value
edge later or after
the same on ``FLAGS`` (W1C)                the read returns the flags before the
                                           clear
``COEF_CMD`` write and ``STATUS`` read     bit 16 reads 0, and it is high from
at the same edge                           the next edge
write address before data, or data         order free, the write is carried out
before address                             once both are held
any write while a ``COEF_CMD`` response    AW and W are not taken until the
is open                                    command completes, so ``COEF_ROW`` and
                                           the staging words cannot change under
                                           a command
read while a ``COEF_CMD`` response is      taken and answered, and a read of
open                                       ``COEF_RDATA`` during a read command
                                           returns the old or the new row, so
                                           only the row after the response is
                                           defined
write to an RO register (``RATE0..7``      ignored with ``OKAY``, the loop's
while the loop updates the rate)           value stands
=========================================  =========================================

3.2 Coefficient macros
----------------------

A coefficient command and the filter's fetches share the five macros, the
row capture registers beside them and the tap registers at the filter. The
cases are listed below.

=========================================  =========================================
Case                                       Outcome
=========================================  =========================================
command and fetch issue in one cycle       the fetch has priority, and the
                                           command starts in the first clk_core
                                           cycle without an issue and uses the
                                           macros one cycle later, in the S1 slot
                                           that no fetch holds
write command on a row that fetches read   fetches whose S1 precedes the command's
                                           macro cycle see the old row and later
                                           ones the new row, never a mixed row
read command and fetch on the capture      never in one cycle, because the read
and tap registers                          row passes them in the command's own
                                           slot, which holds no fetch
``CTRL.ROLLOFF`` written during traffic    each fetch takes every tap from the set
                                           that the copy selects at its S0
=========================================  =========================================

3.3 Loop and rates
------------------

The loop's pipeline reads the clk_cfg copies while software may write
them, and it writes the rates that the NCO reads. The cases are listed
below.

=========================================  =========================================
Case                                       Outcome
=========================================  =========================================
``LOOP_GAIN`` or ``LOCK_THRESH`` written   an update whose L2 precedes the copy's
while an update is in flight               change uses the old values and later
                                           ones the new, with ``KP`` and ``KI``
                                           always from one write
``RATE_NOM`` written while an update is    an update whose L3 precedes the copy's
in flight                                  change uses the old value, so an update
                                           can see an old gain with a new nominal
                                           rate
``RATE_NOM`` written while ``RUN`` is 1    no rate moves until the pair's next
                                           update, and none while ``LOOP_HOLD``
                                           is set
``RATE_NOM`` written while ``RUN`` is 0    every rate follows the copy
``REF_MUTE`` written during traffic        each fetch is muted or not as the copy
                                           holds its pair's bit at S0, and each
                                           pair switches at one sample
``REF_MUTE`` cleared while residuals of    those residuals stay held by the
muted samples are still to come            pair's hold count (specification
                                           section 3.10)
``REF_MUTE`` and ``LOOP_HOLD`` together    a residual is held if either holds it
update written for the pair whose          the operands take the new rate, so the
operands load in the same cycle            fetch that the grant releases uses it
residual of a pair with an update in       waits at the FIFO head until the pair's
flight or a grant held                     grant is used
=========================================  =========================================

3.4 Symbol ring
---------------

The ingress writes the ring on the macro's port A, and each fetch reads
its pair's oldest symbol on port B in its S0, both on clk_core. The cases
are listed below.

=========================================  =========================================
Case                                       Outcome
=========================================  =========================================
symbol presented while a ring is full      ``sym_ready`` is already low, and the
                                           symbol waits on the port and is taken
                                           once every ring holds 62 or fewer, so
                                           no symbol is lost or overwritten
ring write and read of one address         never at one edge, since a read is
                                           requested only for a symbol already
                                           written and reaches the macro two
                                           edges after its write, and an entry is
                                           written again only 64 symbols later,
                                           which the limit of 63 held symbols
                                           prevents while the entry is unread or
                                           in flight
symbol advance of a consuming pair with    zero symbol, underrun flag and one
an empty ring                              more deficit (specification section
                                           3.2)
late symbol discarded in the S0 of its     the ring is not read for that fetch,
pair's fetch                               and an advance of the fetch takes a
                                           zero as for an empty ring, since the
                                           next symbol was accepted fewer than
                                           four edges before that S0
=========================================  =========================================

A ring holds at most 63 symbols, since ``sym_ready`` falls after the edge at
which a symbol enters a ring that holds 62.

3.5 Crossings and resets
------------------------

The cases at the crossing FIFOs and at resets are listed below.

=========================================  =========================================
Case                                       Outcome
=========================================  =========================================
residual captured while the residual       the residual is lost (specification
FIFO is full                               section 3.6)
residual arriving while ``RUN`` is 0       ignored, the residual FIFO is held in
                                           reset
``RUN`` cleared with samples in the        samples and residuals discarded,
reference FIFO or residuals in the         ``ref_valid`` low without a transfer,
residual FIFO                              sign history and sample counts cleared
                                           (specification section 3.6)
``RUN`` set again three or more clk_cfg    the new stream holds no sample of the
cycles after it was cleared                old one, and owed residuals are
                                           dropped at the port
``RUN`` set again two clk_cfg cycles       up to two samples of the old stream
after it was cleared                       enter the new one, which the
                                           specification does not allow
FIFO write and read of one entry           never at one edge, an entry becomes
                                           visible to the reader only after the
                                           write pointer has crossed
residual captured at the edge that         matched with the history before the
consumes a sample of the same pair         consumption (specification section
                                           3.5)
reset of one domain during a transfer      specification section 4.2
``COEF_CMD`` open when the handshake is    ``SLVERR``, row old or new (section 2.2)
cleared
=========================================  =========================================
