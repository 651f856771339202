// The packet decoder beside a variant of it, behind the deskew and CRC of the partition
module wcob_decode_miter (
  input wire         clk,
  input wire         reset,
  input wire         lane_flush,
  input wire [3:0]   head_valid,
  input wire [3:0]   head_marker,
  input wire [255:0] head_data,
  input wire [3:0]   overflow_event,
  input wire         store_space,
  input wire         config_space
);

  // As in the partition, the core reset flushes the deskew too.
  wire         flush = reset | lane_flush;
  wire         take_first;
  wire         flit_valid;
  wire [255:0] flit_data;
  wire [7:0]   flit_position;
  wire [3:0]   head_pop;
  wire         status_aligned;
  wire         status_align_loss;
  wire         status_overflow;
  wire [31:0]  crc_state;

  wcob_deskew u_deskew (
    .clk               (clk),
    .reset             (reset),
    .flush             (flush),
    .scan_en           (1'b0),
    .head_valid        (head_valid),
    .head_marker       (head_marker),
    .head_data         (head_data),
    .head_pop          (head_pop),
    .take_first        (take_first),
    .overflow_event    (overflow_event),
    .flit_valid        (flit_valid),
    .flit_data         (flit_data),
    .flit_position     (flit_position),
    .status_aligned    (status_aligned),
    .status_align_loss (status_align_loss),
    .status_overflow   (status_overflow)
  );

  wcob_crc32 u_crc (
    .clk        (clk),
    .take_data  (head_data),
    .take_first (take_first),
    .flit_valid (flit_valid),
    .crc_state  (crc_state)
  );

  // every output of both decoders, side by side
  wire [387:0] design_out;
  wire [387:0] variant_out;

  wcob_link_decode u_design (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .flit_valid         (flit_valid),
    .flit_data          (flit_data),
    .flit_position      (flit_position),
    .crc_state          (crc_state),
    .store_load         (design_out[0]),
    .store_load_data    (design_out[331:1]),
    .store_commit       (design_out[332]),
    .store_space        (store_space),
    .config_load        (design_out[333]),
    .config_load_data   (design_out[382:334]),
    .config_commit      (design_out[383]),
    .config_space       (config_space),
    .status_restarted   (design_out[384]),
    .status_crc_error   (design_out[385]),
    .status_store_drop  (design_out[386]),
    .status_config_drop (design_out[387])
  );

  wcob_link_decode_variant u_variant (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .flit_valid         (flit_valid),
    .flit_data          (flit_data),
    .flit_position      (flit_position),
    .crc_state          (crc_state),
    .store_load         (variant_out[0]),
    .store_load_data    (variant_out[331:1]),
    .store_commit       (variant_out[332]),
    .store_space        (store_space),
    .config_load        (variant_out[333]),
    .config_load_data   (variant_out[382:334]),
    .config_commit      (variant_out[383]),
    .config_space       (config_space),
    .status_restarted   (variant_out[384]),
    .status_crc_error   (variant_out[385]),
    .status_store_drop  (variant_out[386]),
    .status_config_drop (variant_out[387])
  );

  always @(*)
    assert (design_out == variant_out);

  // Lemmas that make the induction close. The header's CRC result is only
  // read in the cycle after the odd flit, and until then the CRC state and
  // the header register hold what they held when the header arrived.
  wire crc_matches = ~crc_state == u_design.header_crc;
  wire header_in_register = u_design.header == flit_data[79:4] && u_design.header_crc == flit_data[255:224]
                          && u_design.header_marker == (flit_position == 8'd0);

  always @(*) begin
    assert (u_design.header == u_variant.header && u_design.header_crc == u_variant.header_crc);
    assert (u_design.header_marker == u_variant.header_marker && u_design.header_idle == u_variant.header_idle
            && u_design.header_store == u_variant.header_store && u_design.header_config == u_variant.header_config
            && u_design.header_restart == u_variant.header_restart);
    assert (u_design.pair_ready == u_variant.pair_ready && u_design.store_loaded == u_variant.store_loaded
            && u_design.config_loaded == u_variant.config_loaded);
    assert (u_design.status_restarted == u_variant.status_restarted);
    if (u_deskew.aligned)
      assert (u_deskew.position == flit_position + 8'd1);
    else
      assert (u_deskew.position == 8'd0);
    if (u_deskew.aligned && !flit_valid && !flit_position[0])
      assert (header_in_register);
    if (u_deskew.aligned && !flit_valid && !flit_position[0] && !u_design.header_fresh)
      assert (u_design.header_crc_good == crc_matches);
    if (flit_valid && flit_position[0] && !u_design.header_fresh)
      assert (u_design.header_crc_good == crc_matches);
    if (u_design.pair_ready)
      assert (u_design.header_crc_good == u_variant.header_crc_good);
  end

endmodule

// The gated registers are read with their enables here, so the gates drive nothing.
module wcob_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  output wire gated_clk
);

  assign gated_clk = clk;

endmodule
