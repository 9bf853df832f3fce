lomnica-pucch units and their connections
=========================================

Every unit runs on ``clk`` (``core_clk``, or ``ring_clk`` for the ring stop)
with ``rst``, a synchronous active-high reset from ``reset_sync``, and
``test_mode``, which opens its clock gates. Valid signals are single-cycle
pulses unless a ready is named. Complex values are packed ``[1:0]`` with
index 0 the real part. The six off-diagonal entries of a 4x4 lower triangle
are in the order (1,0), (2,0), (3,0), (2,1), (3,1), (3,2). ``re_ctx_t`` is
in ``pucch_pkg``.

Data path
---------

=================  ==========================================================================
Unit               Ports beyond clk, rst, test_mode
=================  ==========================================================================
re_ingest          ``s_tdata[255:0] s_tuser[8:0] s_tvalid s_tlast s_tready`` (stream);
                   ``wr_en wr_bank wr_addr[7:0] wr_data[127:0]`` (RAM write);
                   ``bank_full[1:0] bank_seq[1:0][7:0]`` out, ``bank_release[1:0]`` in;
                   ``frame_err`` pulse out
ce_ingest          as re_ingest with ``s_tuser[40:0]``, ``wr_data[255:0]`` (low half to the
                   bank's low RAM, high half to its high RAM) and ``bank_nv[1:0][31:0]`` out
pucch_seq          both ingests' bank ports; ``cfg_valid cfg_mask[3:0] cfg_floor[31:0]`` in;
                   ``slot_free[1:0]`` in, ``slot_claim slot_claim_id`` out;
                   ``issue_valid issue_ctx issue_re_bank issue_ce_bank`` out;
                   ``re_frame_err ce_frame_err prb_sent`` in; ``status[31:0]`` out
filter_lanes       issue ports in; ``re_rd_en re_rd_bank re_rd_addr[7:0]`` out,
                   ``re_rd_data[127:0]`` in; ``ce_rd_en ce_rd_bank ce_rd_addr[7:0]`` out,
                   ``ce_rd_data[255:0]`` in (both two cycles after the request);
                   ``out_valid out_ctx out_gdiag[3:0][39:0] out_goff[5:0][1:0][39:0]
                   out_z[3:0][1:0][39:0]`` out
gram_norm          ``in_*`` as filter_lanes' out; ``out_valid out_ctx out_gdiag[3:0][23:0]
                   out_goff[5:0][1:0][23:0] out_z[3:0][1:0][23:0] out_shift[7:0]`` (signed s)
ldl_inv            ``in_*`` as gram_norm's out; ``out_valid out_ctx out_l[5:0][1:0][23:0]
                   out_y[3:0][23:0] out_p[3:0][4:0] out_z out_shift`` (z and s passed on)
recip_unit         ``in_valid in_d[23:0]``; ``out_valid out_y[23:0] out_p[4:0]``, fixed latency
mmse_apply         ``in_*`` as ldl_inv's out; ``out_valid out_ctx out_o[3:0][1:0][15:0]``
deprecode_buf      ``in_valid in_ctx in_o`` from mmse_apply; ``slot_free slot_claim
                   slot_claim_id`` to pucch_seq; two RAM ports ``rob_ce rob_we rob_addr[7:0]
                   rob_wdata[1:0][63:0] rob_rdata[1:0][63:0]``; ``out_valid out_ready
                   out_data[3:0][1:0][15:0] out_seq[7:0] out_symbol[3:0] out_index[3:0]``
idft12             ``in_*`` as deprecode_buf's out (valid and ready); ``out_valid out_ready
                   out_data[3:0][1:0][15:0] out_seq[7:0] out_symbol[3:0] out_sample[3:0]``
out_framer         ``in_*`` as idft12's out; the ``out_t*`` stream; ``prb_sent`` pulse
=================  ==========================================================================

The sequencer issues one RE every ``ISSUE_CYCLES`` cycles while a PRB runs,
RE index ``12 d + k`` in order. The lanes make every operand read of an RE
within ``ISSUE_CYCLES`` cycles of its issue, so the sequencer releases a
PRB's RE and channel banks ``ISSUE_CYCLES`` cycles after issuing its last
RE. Banks are filled alternately by each ingest and released in the same
order, so each side keeps one write pointer and one read pointer. Reorder
slots alternate by PRB. The reorder buffer frees a slot when the IDFT has
taken symbol 9 of it.

RAM addresses: RE bank word ``2 n + h`` holds beat ``n``, half ``h`` (half 0 is
antennas 0 to 3). Channel bank word ``4 (12 m + k) + u``. Reorder word
``128 slot + n`` for RE index ``n``, users 0 and 1 in ``u_rob_ram0`` and users
2 and 3 in ``u_rob_ram1``, user ``2 r`` in the low 32 bits.

Register ring
-------------

=================  ==========================================================================
Unit               Ports
=================  ==========================================================================
ring_node          ``clk rst`` (ring domain); ``node_id[1:0]``; ``i_valid i_data[31:0]
                   i_ready o_valid o_data[31:0] o_ready``; ``cfg_mask[3:0] cfg_floor[31:0]``
                   out; ``status[31:0]`` in (already in the ring domain)
cfg_sync           ``ring_clk ring_rst core_clk core_rst``; ring side ``ring_mask ring_floor``
                   in, ``ring_status`` out; core side ``core_valid core_mask core_floor`` out,
                   ``core_status`` in
=================  ==========================================================================

Wrappers
--------

=============  ============================================================================
Wrapper        Contents
=============  ============================================================================
sram_256x128   ``fakeram_256x128`` as ``u_macro``; ``ce we addr[7:0] wdata[127:0]
               rdata[127:0]``, with the read data registered beside the macro
sram_256x64    ``fakeram_256x64`` as ``u_macro``, the same ports at 64 bits
clock_gate     ``clk en test_en gclk``, the kit's ICG cell
sync_2ff       ``clk rst d q``, two flip-flops
reset_sync     ``clk rst_n test_mode rst``; in test mode ``rst = !rst_n``
=============  ============================================================================

The top ``lomnica_pucch`` holds the two ``reset_sync``, every unit, and the
RAM wrappers ``u_re_ram0``, ``u_re_ram1``, ``u_ce_ram0`` to ``u_ce_ram3`` (bank
``b`` low RAM ``u_ce_ram<2b>``, high ``u_ce_ram<2b+1>``), ``u_rob_ram0`` and
``u_rob_ram1``, and steers each RAM's port to its ingest or to the lanes by
the bank's owner. ``scan_out`` is driven low in the RTL and rewired by scan
insertion.
