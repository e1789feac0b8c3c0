..
   ==========================================================================
   interface.rst -- ports, registers and their observable behaviour
   ==========================================================================

=============================
Silene-GSR Interface
=============================

.. sectnum::

Ports
=====

The ports of ``silene_gsr`` are listed below. Record and beat formats are
given in the specification, section "Streams".

====================  ====  =====  ===========  =====  ============================
Port                  Dir   Width  Clock        Edge   Function
====================  ====  =====  ===========  =====  ============================
``clk``               in    1                   west   core clock, 1.111 ns
``cfg_clk``           in    1                   west   register clock, 10 ns
``rst_n``             in    1      async        west   core reset, active low
``cfg_rst_n``         in    1      async        west   register reset, active low
``scan_en``           in    1      static       west   scan shift enable
``test_mode``         in    1      static       west   bypasses tile reset registers
``scan_in``           in    9      see below    west   scan chain inputs
``scan_out``          out   9      see below    west   scan chain outputs
``s_gauss_tdata``     in    128    ``clk``      south  Gaussian records
``s_gauss_tuser``     in    3      ``clk``      south  record kind
``s_gauss_tlast``     in    1      ``clk``      south  last record of a pass
``s_gauss_tvalid``    in    1      ``clk``      south
``s_gauss_tready``    out   1      ``clk``      south
``s_dloss_tdata``     in    64     ``clk``      south  per-pixel loss gradient
``s_dloss_tlast``     in    1      ``clk``      south  last pixel of the tile
``s_dloss_tvalid``    in    1      ``clk``      south
``s_dloss_tready``    out   1      ``clk``      south
``m_color_tdata``     out   64     ``clk``      south  rendered colour per pixel
``m_color_tlast``     out   1      ``clk``      south  last pixel of the tile
``m_color_tvalid``    out   1      ``clk``      south
``m_color_tready``    in    1      ``clk``      south
``m_grad_tdata``      out   128    ``clk``      south  gradient record beats
``m_grad_tlast``      out   1      ``clk``      south  third beat of a record
``m_grad_tvalid``     out   1      ``clk``      south
``m_grad_tready``     in    1      ``clk``      south
``reg_req``           in    1      ``cfg_clk``  west   access request
``reg_we``            in    1      ``cfg_clk``  west   1 for a write
``reg_addr``          in    8      ``cfg_clk``  west   byte address
``reg_wdata``         in    32     ``cfg_clk``  west   write data
``reg_ack``           out   1      ``cfg_clk``  west   access done
``reg_rdata``         out   32     ``cfg_clk``  west   read data, valid with ack
====================  ====  =====  ===========  =====  ============================

Scan chains 0 to 7 shift on ``clk`` and chain 8 on ``cfg_clk``. The scan pins
are used only in the ``shift`` mode.

Stream timing
=============

Every stream follows AXI4-Stream: a transfer happens on a rising edge of
``clk`` where ``_tvalid`` and ``_tready`` are both high, and an output's data
and ``_tlast`` stay stable while ``_tvalid`` is high and ``_tready`` is low. Each
port has a registered slice, so every output is driven from a register. The
input and output budgets are 450 ps against ``clk``, because the neighbouring
block abuts.

The input streams accept at most one beat per cycle. ``s_gauss_tready`` is high
whenever the sequencer can take a record, so a long pass is accepted at one
Gaussian per ``PIXELS`` cycles. ``s_dloss_tready`` is high only in the load
phase of a backward pass.

The output streams are never overrun. ``m_color`` and ``m_grad`` may be held
off by ``_tready`` for any number of cycles, and the block then stops issuing
the items that would fill them.

Register port timing
====================

An access follows the four-phase handshake of the specification. A read
returns the register's value at some cycle between the rise of ``reg_req`` and
the rise of ``reg_ack``. The port takes about four ``cfg_clk`` cycles from each
edge of ``reg_req`` to the same edge of ``reg_ack``, rise and fall alike.

Concurrent requests
===================

The table below gives the outcome wherever two requests can meet on one
register or resource.

=======================================  =================================================
Case                                     Outcome
=======================================  =================================================
Write of 1 to an ``ERROR`` bit in the    The bit stays set, because the new error is
cycle that the core sets it              recorded after the clear
Read of a counter in the cycle that      Either the old or the new value is returned
it changes
Loss beats before the backward header    Held off by ``s_dloss_tready`` until the load
                                         phase
Header of the next pass while colour     The input slice can take the header, and the
readout is still issuing                 sequencer takes it from there once every colour
                                         slot of the pass has been issued. Colour beats
                                         of one pass and gradient records of the next
                                         use different ports, so their order is free
Register access while ``rst_n`` is low   Waits without acknowledge and completes once the
                                         reset ends
``rst_n`` low after ``reg_ack`` rose     ``reg_ack`` and ``reg_rdata`` hold until
                                         ``reg_req`` falls
``cfg_rst_n`` low during an access       ``reg_ack`` falls. A write is carried out once or
                                         not at all if ``reg_req`` falls in the first
                                         ``cfg_clk`` cycle after the reset, and can be
                                         carried out twice if ``reg_req`` is held longer
=======================================  =================================================
