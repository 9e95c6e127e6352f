Corer-SMX interface
===================

This document lists what you see at the ports and registers of ``smx_top``.
Beat formats, number formats and timing rules are in the Specification.

Ports
-----

============== ===== ====== ======== ==========================================
Port           Dir   Width  Clock    Function
============== ===== ====== ======== ==========================================
clk            in    1      -        main clock, 0.888 ns
rst_n          in    1      async    clk-domain reset, active low
test_mode      in    1      static   1 in shift and capture
scan_en        in    1      clk      scan shift enable
scan_in        in    8      clk      scan chain inputs
scan_out       out   8      clk      scan chain outputs
in_valid       in    1      clk      input beat valid
in_data        in    288    clk      input beat
in_ready       out   1      clk      input beat accepted when high with
                                     in_valid
out_valid      out   1      clk      output beat valid
out_data       out   272    clk      output beat
cfg_clk        in    1      -        control clock, 4.0 ns
cfg_rst_n      in    1      async    cfg_clk-domain reset, active low
cfg_req        in    1      cfg_clk  access request, held until cfg_ack
cfg_we         in    1      cfg_clk  1 write, 0 read
cfg_addr       in    16     cfg_clk  word address
cfg_wdata      in    32     cfg_clk  write data
cfg_ack        out   1      cfg_clk  one-cycle acknowledge
cfg_rdata      out   32     cfg_clk  read data, valid with cfg_ack
============== ===== ====== ======== ==========================================

Control port
------------

You start an access by raising ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` stable. The port raises ``cfg_ack`` for one cycle when the
access is done, with ``cfg_rdata`` valid in that cycle for a read. You must
hold the request until the cycle in which ``cfg_ack`` is high, and drop it or
start the next access in the following cycle. ``cfg_ack`` is low while the
cfg_clk domain is in reset.

Registers
---------

Addresses count 32-bit words. Unlisted addresses read as 0 and ignore writes.

======== ================== ====== ===========================================
Address  Name               Access Content
======== ================== ====== ===========================================
0x0000   ID                 R      0x534D5801
0x0001   STATUS             R      bit 0 busy, bit 1 header_overflow, bit 2
                                   illegal_input, bits 5:4 current pass,
                                   bit 8 clk domain in reset
0x0002   CLEAR              W      write 1 to bits 1 and 2 to clear them
0x0003   SEGMENTS           R      segment count of the last window
0x0004   PASS_SWITCH        R      cycles in_ready was held before the first
                                   data beat of the last pass
0x1000+k LSE[k]             R      FP32 log-sum-exp of segment k (k < 1024)
0x2000+k DOT[k]             R      FP32 dot of segment k (k < 1024)
======== ================== ====== ===========================================

``ID`` and bit 8 of ``STATUS`` live in the cfg_clk domain. Every other
register is read through the bridge into the clk domain.
