// Encoder stream ingress

module enc_ingress (
  input          clk,
  input          rst,
  input          scan_en,
  input          rst_next,
  input          stall_q,
  input          stall_release,
  input          enc_valid,
  output         enc_ready,
  input  [255:0] enc_data,
  input          enc_first,
  input          enc_last,
  input          fb_rd_valid,
  input  [5:0]   fb_rd_row,
  output [255:0] fb_rd_data,
  input          fb_release,
  output [3:0]   rd_slot,
  output reg     frame_ready_q,
  output         frame_first,
  output         frame_last
);

  // Skid entries
  // Each entry loads on a clock of its own, so the entries share a flat vector
  // rather than an array, which a reader would take for a memory.
  reg  [515:0] skid_q;
  reg  [1:0]   skid_count_q;
  reg          skid_write_q;
  reg          skid_read_q;
  reg          skid_select_q;
  reg          enc_ready_q;

  // Slot state
  reg  [15:0]  complete_q;
  reg  [15:0]  first_q;
  reg  [15:0]  last_q;
  reg  [3:0]   wr_slot_q;
  reg  [1:0]   wr_beat_q;
  reg  [3:0]   rd_slot_q;
  reg          aligned_q;
  reg          frame_first_q;
  reg          frame_last_q;

  // Last engine read
  reg          last_read_q;
  reg  [5:0]   last_row_q;

  wire         push;
  wire         pop;
  wire         head_valid;
  wire [255:0] head_data;
  wire         head_first;
  wire         head_last;
  wire         drop;
  wire         write;
  wire         engine_read;
  wire         replay;
  wire         release_slot;
  wire [1:0]   beat;
  wire         beat_end;
  wire [5:0]   write_row;
  wire [1:0]   skid_count_next;

  assign push       = enc_valid & enc_ready_q;
  assign head_valid = (skid_count_q != 2'd0);
  assign head_data  = skid_q[258*skid_select_q +: 256];
  assign head_first = skid_q[258*skid_read_q + 256];
  assign head_last  = skid_q[258*skid_read_q + 257];

  // Arbitrate the frame buffer port
  // Encoder writes wait in the stall's last cycle, because that cycle
  // repeats the last engine read for the frozen operand capture.
  assign engine_read  = fb_rd_valid & ~stall_q;
  assign replay       = stall_release & last_read_q;
  assign drop         = head_valid & ~aligned_q & ~head_first;
  assign write        = head_valid & ~drop & ~engine_read & ~stall_release & ~complete_q[wr_slot_q];
  assign pop          = write | drop;
  assign release_slot = fb_release & ~stall_q;

  // Place the beat in the write slot
  // A beat marked first always starts the slot again, so a partial frame
  // left there is overwritten.
  assign beat      = head_first ? 2'd0 : wr_beat_q;
  assign beat_end  = (beat == 2'd3);
  assign write_row = {wr_slot_q, beat};

  // Drive the frame buffer pins
  wire         macro_ce;
  wire [5:0]   macro_addr;

  assign macro_ce   = engine_read | replay | write;
  assign macro_addr = engine_read ? fb_rd_row : (stall_release ? last_row_q : write_row);

  sram_frame sram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (write),
    .addr  (macro_addr),
    .wdata (head_data),
    .rdata (fb_rd_data)
  );

  // Fill and drain the skid
  assign skid_count_next = skid_count_q + {1'b0, push} - {1'b0, pop};

  genvar entry;
  generate
    for (entry = 0; entry < 2; entry = entry + 1) begin : skid_entry
      wire clk_skid;

      group_gate u_gate_skid (
        .clk         (clk),
        .enable      (push & (skid_write_q == entry)),
        .scan_enable (scan_en),
        .stall       (1'b0),
        .gated_clk   (clk_skid)
      );

      always @(posedge clk_skid) begin
        skid_q[258*entry +: 258] <= {enc_last, enc_first, enc_data};
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      skid_count_q <= 2'd0;
      skid_write_q <= 1'b0;
      skid_read_q  <= 1'b0;
    end else begin
      skid_count_q <= skid_count_next;
      skid_write_q <= skid_write_q ^ push;
      skid_read_q  <= skid_read_q ^ pop;
    end
  end

  // Copy the read pointer for the data select
  // The copy carries the 256-bit fan-out of the frame buffer's write data,
  // so that the flags read through skid_read_q stay fast.
  always @(posedge clk) begin
    if (rst)
      skid_select_q <= 1'b0;
    else
      skid_select_q <= skid_select_q ^ pop;
  end

  // Register the ready
  // enc_ready takes the synchronizer output so that it is already low in
  // the first cycle of a core reset.
  always @(posedge clk) begin
    enc_ready_q <= ~rst_next & (skid_count_next != 2'd2);
  end

  assign enc_ready = enc_ready_q;

  // Advance the write slot
  always @(posedge clk) begin
    if (rst) begin
      wr_slot_q <= 4'd0;
      wr_beat_q <= 2'd0;
      aligned_q <= 1'b0;
    end else if (write) begin
      wr_slot_q <= wr_slot_q + {3'd0, beat_end};
      wr_beat_q <= beat + 2'd1;
      aligned_q <= 1'b1;
    end
  end

  // Update the slot flags
  // Each slot decodes its own enables, so no write goes through a variable
  // bit index.
  genvar slot;
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : slot_flags
      always @(posedge clk) begin
        if (rst) begin
          complete_q[slot] <= 1'b0;
          first_q[slot]    <= 1'b0;
          last_q[slot]     <= 1'b0;
        end else begin
          if (release_slot & (rd_slot_q == slot))
            complete_q[slot] <= 1'b0;
          if (write & (beat == 2'd0) & (wr_slot_q == slot))
            first_q[slot] <= head_first;
          if (write & beat_end & (wr_slot_q == slot))
            complete_q[slot] <= 1'b1;
          if (write & beat_end & (wr_slot_q == slot))
            last_q[slot] <= head_last;
        end
      end
    end
  endgenerate

  // Advance the read slot
  always @(posedge clk) begin
    if (rst)
      rd_slot_q <= 4'd0;
    else
      rd_slot_q <= rd_slot_q + {3'd0, release_slot};
  end

  // Report the read slot as it will be after this edge
  // The flags of the slot that follows a release are read ahead, so that
  // the engine never sees a released slot as ready. A frame completed by
  // this cycle's write is merged last, because the write depends on the
  // late stall_release.
  wire [3:0] shown_slot;
  wire       write_hits_shown;

  assign shown_slot       = rd_slot_q + {3'd0, release_slot};
  assign write_hits_shown = write & (wr_slot_q == shown_slot);

  always @(posedge clk) begin
    if (rst) begin
      frame_ready_q <= 1'b0;
      frame_first_q <= 1'b0;
      frame_last_q  <= 1'b0;
    end else begin
      frame_ready_q <= complete_q[shown_slot] | (write_hits_shown & beat_end);
      frame_first_q <= first_q[shown_slot];
      frame_last_q  <= (write_hits_shown & beat_end) ? head_last : last_q[shown_slot];
    end
  end

  assign rd_slot     = rd_slot_q;
  assign frame_first = frame_first_q;
  assign frame_last  = frame_last_q;

  // Keep the last engine read
  always @(posedge clk) begin
    if (rst)
      last_read_q <= 1'b0;
    else if (~stall_q)
      last_read_q <= fb_rd_valid;
  end

  always @(posedge clk) begin
    if (engine_read)
      last_row_q <= fb_rd_row;
  end

  // Check releases
  always @(posedge clk) begin
    if (rst == 1'b0 && release_slot)
      assert (complete_q[rd_slot_q]);
  end

endmodule
