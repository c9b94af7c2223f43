Plan of icb
===========

Unit connections
----------------

The units fall into three groups that meet on a few streams: the outbound
group (``icb_axi_slave``, ``icb_window``, ``icb_swap``, ``icb_write_combiner``,
``icb_read_tags``, ``icb_reorder``), the link group (``icb_link_tx``,
``icb_replay``, ``icb_link_rx``, ``icb_rx_buffer``) and the inbound group
(``icb_inbound``, ``icb_completion_queue``, ``icb_events``, ``icb_ring_node``,
``icb_regs``, ``icb_passthrough``). Types come from ``icb_pkg``. Every stream
with a ready is a valid/ready handshake that transfers when both are high; the
others are one-cycle pulses that the receiver must take.

Read ports into another group's SRAM return data exactly two cycles after the
enable (the macro, then the wrapper's output register), and may be used every
cycle.

================================ ============== =============== =====================================================
Signal                           From           To              Meaning
================================ ============== =============== =====================================================
``req_valid/ready``, ``req``     combiner       link_tx         request queue entry (``request_t``), in acceptance order
``comb_rd_en``, ``comb_rd_addr`` link_tx        combiner        read data word ``line*4+beat`` (7 bits)
``comb_rd_data[127:0]``          combiner       link_tx         that word, two cycles later
``comb_mask_rd_en/line``         link_tx        combiner        read a line's 64-bit byte mask
``comb_mask_rd_data[63:0]``      combiner       link_tx         that mask, two cycles later
``comb_release_valid/line``      link_tx        combiner        the line is copied into a staging bank and may be reused
``cpl_wr_en/addr/data``          link_rx        reorder         completion data flit into slot ``tag*4+beat`` (8 bits)
``cpl_done_valid``, ``cpl_done`` link_rx        tags, reorder,  a committed completion, completion error or write
                                                axi_slave       response (``completion_done_t``), one per cycle at most
``tag_gen``, ``tag_busy``        read_tags      link_rx         generation (64 x 2 bits) and outstanding flag per tag
``evt_out_valid/ready``, vector, events         combiner        an outbound event, ordered behind earlier writes
level
``cpl_valid/ready``, ``cpl``     cplq           link_tx         completion to send (``completion_t``)
``cplq_rd_en/addr``              link_tx        cplq            read data word ``slot*4+beat`` (7 bits)
``cplq_rd_data[127:0]``          cplq           link_tx         that word, two cycles later
``cplq_release_valid/slot``      link_tx        cplq            the slot is copied into a staging bank
``rxb_valid/ready``, ``rxb_flit`` rx_buffer     inbound         flits of committed request packets in link order,
``rxb_first``, ``rxb_last``,                                    with header and last marks; ``rxb_stale`` marks a
``rxb_stale``                                                   packet committed before the last peer reset
``link_up``                      link_tx        all             the link is up
``peer_reset``                   link_rx        all             pulse: a reset session started by the peer
``window_cfg``, ``inbound_cfg``  regs           window, inbound ``window_cfg_t`` per window
``link_cfg``                     regs           combiner, tags, ``link_cfg_t``; ``retrain`` is a one-cycle pulse
                                                link_tx
``stat_*``                       all            regs            counter increments
================================ ============== =============== =====================================================
