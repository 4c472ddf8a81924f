Unit boundaries
===============

This page fixes the signals between the units of ``musanze_enc``, so that each
unit can be written and tested on its own. The top level
``rtl/musanze_enc.sv`` wires them. Every unit on ``clk`` takes ``rst``, a
synchronous active-high reset (``dp_rst``, the core reset or BIST select,
except ``mbist_ctrl`` which takes the core reset alone). ``pix_in`` and
``byte_pack`` also take ``port_rst``, which clears their stream-port flags
one edge before ``dp_rst`` rises and falls with it: the OR of
``reset_sync``'s early reset and of ``mbist_ctrl``'s ``bist_sel`` and
``bist_sel_next`` (the value that ``bist_sel`` takes at the next edge).
Per-lane buses are packed arrays indexed by lane.

Pixel input to tile buffer
--------------------------

``pix_in`` drives, ``tile_buf`` takes.

================ ===== =========================================================
signal           width meaning
================ ===== =========================================================
``wr_en``        1     write word ``wr_addr`` of two banks of slot ``wr_slot``
``wr_slot``      1     slot being filled
``wr_row_odd``   1     y%2 of the row: banks 0 and 1 when 0, banks 2 and 3 when 1
``wr_addr``      8     ``(y>>1)*8 + (x>>3)``
``wr_data_even`` 64    the four even-x pixels, position ``(x>>1)%4``
``wr_data_odd``  64    the four odd-x pixels, position ``(x>>1)%4``
================ ===== =========================================================

Slot handshake
--------------

``pix_in`` pulses ``tile_valid`` for one cycle in the cycle after the last
write of a complete tile, with ``tile_slot`` and ``tile_frame`` (the tile
started with ``tuser``). ``slot_free[s]`` comes from the walker and is high
while slot s holds no tile of the walker's. ``pix_in`` starts a tile in slot s
only while ``slot_free[s]`` is high, and fills slots alternately, starting with
slot 0 after reset. The walker lowers ``slot_free[s]`` in the cycle after
``tile_valid`` and raises it again when every read of that tile, lane reads and
cache fills alike, has been granted. ``input_error`` pulses once for each
malformed tile that ``pix_in`` discards or closes (early ``tlast``, missing
``tlast``, ``tuser`` within a tile).

Tile buffer reads
-----------------

The front end drives ``rd_slot``, ``rd_en[b]`` and ``rd_addr[b]`` for each bank
b, in the cycle in which the macro captures the address (cycle 0).
``rd_data[b]`` is the word, valid in the next cycle only (cycle 1).
``tile_buf`` selects the slot of the read data from ``rd_slot`` registered.

Front end to lanes
------------------

==================== ===== ====================================================
signal               dir   meaning
==================== ===== ====================================================
``head_valid``       out   the lane's next pixel is known and its neighbour
                           rows are in the cache, so a request can be granted
``head_first``       out   that pixel is the lane's first of its tile
``head_frame``       out   that pixel's tile starts a frame
``rd_req``           in    the lane asks for its head pixel this cycle; only
                           with ``head_valid``
``rd_gnt``           out   granted: the macro captures the address this cycle
                           and the head advances. Never without ``rd_req``
``pix_valid``        out   the lane input register holds a pixel; one cycle
                           wide, in the cycle after the grant plus one (cycle 2
                           sees the register)
``pix_value``        out   the pixel, 16 bits
``pix_nb[3:0]``      out   n0 to n3 as the specification defines them, edge
                           rules applied
``pix_step``         out   step 0 to 6
``pix_first``        out   first pixel of the lane in its tile
``pix_last``         out   last pixel of the lane in its tile
``pix_frame``        out   the tile starts a frame
==================== ===== ====================================================

A grant in cycle t gives ``pix_valid`` high during cycle t+2 exactly (the
register is loaded at the end of cycle t+1). Lanes take a grant in the same
cycle as the request, so the crossbar's arbitration is combinational.

Lanes to packer
---------------

Each lane holds two chunk slots. ``chunk_valid`` is high while its oldest slot
holds a complete chunk, and ``chunk_eot`` gives that chunk's end-of-tile flag.
``chunk_sel`` (shared, from the packer) picks beat 0 to 3 of the oldest chunk
on ``chunk_data`` combinationally. ``chunk_pop`` frees the oldest slot; it is
one cycle wide, after the packer has taken beat 3. ``bin_fire`` is high in each
cycle in which a bin is coded in stage C.

Memory BIST
-----------

``mbist_ctrl`` drives the broadcast after its two pipeline registers:
``bist_sel`` (straight from its flip-flop ``bist_sel_q``, not pipelined, since
case analysis names that pin), and the operation ``bist_we``, ``bist_re``,
``bist_val``, ``bist_ckb``, ``bist_clr`` and ``bist_addr``. An operation is
valid in the cycle in which ``bist_we`` or ``bist_re`` is high, and the collar
presents it to its macro in that same cycle. The data of an operation is bit j
of ``bist_val ^ (bist_ckb & (j ^ bist_addr[0]))`` for each of the 64 bits. A
read expects that pattern, compared in the next cycle when the read data
arrives. ``bist_clr`` clears every collar's sticky fail bit. A context macro
collar ignores operations with ``bist_addr[7]`` high. ``bist_fail[i]`` is the
sticky fail bit of macro i. ``mbist_ctrl`` registers them into
``bist_result`` at the end of a run and then raises ``bist_done``.

While ``bist_sel`` is high the datapath is in reset, so collars take the macros
without arbitration.

TAP to BIST
-----------

``bist_req_tck`` is a flip-flop of the TAP, high while MBIST_RUN is the
instruction. ``mbist_ctrl`` synchronizes it with ``sync_2ff``. ``bist_done``
is a ``clk`` flip-flop, synchronized in the TAP, and qualifies
``bist_result``: the fail bits have no reset and change only at the edge at
which done rises, and the TAP captures them ANDed with its synchronized
done.

Configuration
-------------

``ahb_cfg`` gives ``cfg_enable`` on ``clk`` after its synchronizer. It counts
on ``clk``: ``tile_sent`` (one a pulse, one cycle after the ``tlast`` beat
is taken), ``bins_coded`` (0 to 4 a cycle) and
``input_error``, and reads them by a four-phase handshake that moves only in
turn. The fabric reset clears the request and raises a fence that ``clk``
acknowledges, and the next request waits until ``clk`` has seen the fence
rise and fall. ``bist_active`` and the core reset are synchronized into
``hclk`` for STATUS.
