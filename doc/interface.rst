Topaz-AUC interface specification
=================================

All ports are synchronous to ``clk`` unless noted. Widths are in bits.

Top level ports (``topaz_auc``)
-------------------------------

================== === ===== ==================================================
port               dir width meaning
================== === ===== ==================================================
clk                in  1     core clock, 1.0 GHz
rst_n              in  1     core reset, asynchronous, active low
clk_reg_en         in  1     register clock enable from the die's clock controller
axil_rst_n         in  1     register reset, asynchronous, active low
scan_en            in  1     scan shift enable
test_mode          in  1     test mode, holds the register clock gate open
scan_in            in  24    scan chain inputs
scan_out           out 24    scan chain outputs
upd_valid          in  1     flit valid
upd_ready          out 1     flit ready
upd_data           in  512   flit, eight 64-bit updates
cpl_valid          out 1     completion count is not zero
cpl_count          out 7     updates retired in the cycle, 0 to 64
bkN_req_valid      out 1     read request of slice N (N = 0 to 3)
bkN_req_bank       out 2     bank in slice N
bkN_req_row        out 17    row
bkN_req_col        out 6     column in the row
bkN_credit         in  4     credit return, one bit per bank
bkN_rd_valid       in  1     read data valid, in request order
bkN_rd_data        in  256   read column
bkN_rd_row_hit     in  1     the access hit the open row
bkN_wr_valid       out 1     write data for the oldest read without one
bkN_wr_data        out 256   write column
pt_in              in  576   pass-through bus input (west)
pt_out             out 576   pass-through bus output (east), two cycles later
axil_awvalid       in  1     AXI4-Lite write address valid (clk_reg)
axil_awready       out 1
axil_awaddr        in  12
axil_wvalid        in  1
axil_wready        out 1
axil_wdata         in  32
axil_wstrb         in  4
axil_bvalid        out 1
axil_bready        in  1
axil_bresp         out 2
axil_arvalid       in  1
axil_arready       out 1
axil_araddr        in  12
axil_rvalid        out 1
axil_rready        in  1
axil_rdata         out 32
axil_rresp         out 2
================== === ===== ==================================================

Distributor ports (``topaz_dist``)
----------------------------------

================== === ===== ==================================================
port               dir width meaning
================== === ===== ==================================================
clk                in  1
rst_n              in  1     synchronized core reset, active low, synchronous
scan_en            in  1
test_mode          in  1
scan_in            in  4
scan_out           out 4
upd_valid          in  1
upd_ready          out 1     registered
upd_data           in  512
sl_valid           out 8     bits 2s and 2s+1 are slice s's two ports
sl_data            out 512   64 bits per port, port p at 64p+63:64p
sl_bank            out 16    bank in the slice, 2 bits per port
sl_credit          in  8     one bit per credit returned, 2 per slice
rb_valid           in  1     register bus, see the plan
rb_write           in  1
rb_addr            in  8
rb_wdata           in  32
rb_ack             out 1
rb_rdata           out 32
================== === ===== ==================================================

Slice ports (``topaz_slice``, parameter ``FUSE_ENTRIES``)
---------------------------------------------------------

================== === ===== ==================================================
port               dir width meaning
================== === ===== ==================================================
clk                in  1
rst_n              in  1     synchronized core reset, active low, synchronous
scan_en            in  1
test_mode          in  1
scan_in            in  4
scan_out           out 4
in_valid           in  2     bit 0 is the older update
in_data            in  128   update p at 64p+63:64p
in_bank            in  4     bank in the slice, 2 bits per update
in_credit          out 2     one bit per input buffer entry freed
bk_req_valid       out 1
bk_req_bank        out 2
bk_req_row         out 17
bk_req_col         out 6
bk_credit          in  4
bk_rd_valid        in  1
bk_rd_data         in  256
bk_rd_row_hit      in  1
bk_wr_valid        out 1
bk_wr_data         out 256
cpl_count          out 5     updates retired in the cycle, 0 to 16
rb_valid           in  1
rb_write           in  1
rb_addr            in  8
rb_wdata           in  32
rb_ack             out 1
rb_rdata           out 32
================== === ===== ==================================================

Register map
------------

AXI4-Lite byte addresses (12 bits). Unmapped addresses answer DECERR. An
access to a partition window while the core is in reset answers SLVERR.
Partition registers take whole 32-bit writes (``axil_wstrb`` applies to the
top's own registers only).

============= ======================= ========================================
address       register                contents
============= ======================= ========================================
0x000         ID (RO)                 0x54415543
0x004         SCRATCH (RW)            32 bits, reset 0 by axil_rst_n
0x008         STATUS (RO)             bit 0: core in reset
0x00C         CPL_TOTAL (RO)          updates retired since the core reset, wraps
0x100-0x1FF   distributor window      rb_addr = address bits 7:0
0x200-0x2FF   slice 0 window
0x300-0x3FF   slice 1 window
0x400-0x4FF   slice 2 window
0x500-0x5FF   slice 3 window
============= ======================= ========================================

Distributor registers (window offsets):

====== ============ ====================================================
offset register     contents
====== ============ ====================================================
0x00   ID (RO)      0x44495354
0x04   FLITS (RO)   flits accepted, wraps
0x08   LANES (RO)   updates dispatched to slices, wraps
0x0C   STATUS (RO)  bits 6:0: flits in the FIFO and head stage
0x10   STALLS (RO)  cycles with upd_valid high and upd_ready low, wraps
====== ============ ====================================================

Slice registers (window offsets):

====== ============== ==================================================
offset register       contents
====== ============== ==================================================
0x00   ID (RO)        0x534C0000 + FUSE_ENTRIES
0x04   CONFIG (RW)    bits 7:0: MAX_AGE in cycles, reset 32
0x08   STATUS (RO)    bits 4:0: fuse entries in use; bit 8: RMW in flight
0x0C   UPDATES (RO)   updates taken into the fuse buffer, wraps
0x10   RMWS (RO)      RMW writes sent, wraps
0x14   FUSES (RO)     updates fused into an existing entry, wraps
0x18   ROW_HITS (RO)  reads with bk_rd_row_hit, wraps
0x1C   CHAINS (RO)    chained requests issued, wraps
====== ============== ==================================================

All counters are cleared by the core reset.
