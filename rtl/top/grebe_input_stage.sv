module grebe_input_stage
  import grebe_pkg::*;
(
  input  logic                    clk,
  input  logic                    port_rst_n,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // slice input port
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [TAG_BITS-1:0]     in_tag,
  input  logic [WORD_BITS-1:0]    in_data,
  output logic                    in_error,

  // frame sequencer
  input  logic                    memory_ready,
  input  logic                    clear_valid,
  input  logic [ADDRESS_BITS-1:0] clear_address,
  input  logic                    memory_busy,
  input  logic                    commit_waiting,
  output logic                    frame_done,
  output logic [3:0]              frame_block,
  output logic                    commit_taken,

  // configuration injector
  input  logic                    config_ready,
  output logic                    config_valid,
  output logic [7:0]              config_mask,
  output logic [WORD_BITS-1:0]    config_data,

  // memory write broadcast
  output logic                    write_valid,
  output logic                    write_clear,
  output logic [2:0]              write_tile,
  output logic                    write_odd,
  output logic [ADDRESS_BITS-1:0] write_address,
  output logic [WORD_BITS-1:0]    write_data
);

  logic                 head_valid;
  logic [TAG_BITS-1:0]  head_tag;
  logic [WORD_BITS-1:0] head_data;
  logic                 skid_valid;
  logic                 skid_next;
  logic [TAG_BITS-1:0]  skid_tag;
  logic [WORD_BITS-1:0] skid_data;
  logic                 accept;
  logic                 take;
  logic                 advance;
  logic                 head_clock;
  logic                 skid_clock;
  logic                 write_clock;

  // port register and skid buffer
  assign accept = in_valid & in_ready;
  assign advance = !head_valid | take;
  assign skid_next = !advance & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      if (advance) begin
        head_valid <= skid_valid | accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= memory_ready & !skid_next;
    end
  end

  grebe_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (advance & (skid_valid | accept)),
    .test_enable(scan_en),
    .gated_clk  (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_tag <= skid_valid ? skid_tag : in_tag;
    head_data <= skid_valid ? skid_data : in_data;
  end

  grebe_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (accept & !advance),
    .test_enable(scan_en),
    .gated_clk  (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_tag <= in_tag;
    skid_data <= in_data;
  end

  // tag decode
  logic       is_config;
  logic [3:0] block;
  logic [5:0] channel;

  assign is_config = head_tag[TAG_BITS-1];
  assign block = head_tag[9:6];
  assign channel = head_tag[5:0];

  // frame rules
  logic                seen;
  logic                started;
  logic                frame_open;
  logic [3:0]          index;
  logic [CHANNELS-1:0] written;
  logic [5:0]          written_count;
  logic                same_index;
  logic                next_index;
  logic                sample_take;
  logic                drop_phase;
  logic                duplicate;
  logic                repeated;
  logic                continue_frame;
  logic                open_normal;
  logic                open_error;
  logic                open_frame;
  logic                write_sample;

  assign same_index = block == index;
  assign next_index = block == index + 4'd1;
  assign sample_take = head_valid & !is_config & !memory_busy;

  assign drop_phase = !started & (!seen | same_index);
  assign duplicate = started & same_index & frame_open & written[channel];
  assign repeated = started & same_index & !frame_open;
  assign continue_frame = started & same_index & frame_open & !written[channel];
  assign open_normal = (!started & seen & !same_index) | (started & next_index & !frame_open);
  assign open_error = started & !same_index & !(next_index & !frame_open);
  assign open_frame = open_normal | open_error;
  assign write_sample = sample_take & (continue_frame | open_frame);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= 1'b0;
      started <= 1'b0;
      frame_open <= 1'b0;
      index <= '0;
      written <= '0;
      written_count <= '0;
      in_error <= 1'b0;
    end else if (sample_take) begin
      if (drop_phase) begin
        seen <= 1'b1;
        index <= block;
      end
      if (open_frame) begin
        started <= 1'b1;
        frame_open <= 1'b1;
        index <= block;
        written <= CHANNELS'(1) << channel;
        written_count <= 6'd1;
      end
      if (continue_frame) begin
        written[channel] <= 1'b1;
        written_count <= written_count + 6'd1;
        if (written_count == 6'(CHANNELS - 1)) begin
          frame_open <= 1'b0;
        end
      end
      if (duplicate | repeated | open_error) begin
        in_error <= 1'b1;
      end
    end
  end

  assign frame_done = sample_take & continue_frame & (written_count == 6'(CHANNELS - 1));
  assign frame_block = block;

  // configuration hand-off, held while a commit waits for its copy
  assign config_valid = head_valid & is_config & !commit_waiting & config_ready;
  assign config_mask = head_tag[7:0];
  assign config_data = head_data;
  assign commit_taken = config_valid & head_tag[9];

  assign take = sample_take | config_valid;

  // memory write broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_clear <= 1'b0;
    end else begin
      write_valid <= clear_valid | write_sample;
      write_clear <= clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_tile <= channel[5:3];
    write_odd <= block[0];
    write_address <= clear_valid ? clear_address : {channel[2:0], block[3:1]};
  end

  grebe_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (clear_valid | write_sample),
    .test_enable(scan_en),
    .gated_clk  (write_clock)
  );

  // the clear writes zero words
  always_ff @(posedge write_clock) begin
    write_data <= head_data & {WORD_BITS{!clear_valid}};
  end

endmodule
