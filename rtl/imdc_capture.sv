// ----------------------------------------------------------------------------
// imdc_capture.sv
// Block capture of the reference and observation streams
// ----------------------------------------------------------------------------
module imdc_capture (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [63:0] ref_tdata,
  input  logic        ref_tvalid,
  input  logic        ref_tuser,
  output logic        ref_tready,
  input  logic [63:0] obs_tdata,
  input  logic        obs_tvalid,
  input  logic        obs_tuser,
  output logic        obs_tready,

  input  logic        discard,
  input  logic        start,
  input  logic        abandon,
  output logic        busy,
  output logic        done,
  output logic        dropped,

  output logic [1:0]  ref_write_enable,
  output logic [6:0]  ref_write_address,
  output logic [63:0] ref_write_data,
  output logic [1:0]  obs_write_enable,
  output logic [6:0]  obs_write_address,
  output logic [63:0] obs_write_data
);

  typedef enum logic [1:0] {
    OFF  = 2'd0,
    HUNT = 2'd1,
    FILL = 2'd2,
    FULL = 2'd3
  } capture_state_t;

  localparam int STREAMS = 2;

  logic [STREAMS-1:0][63:0] tdata;
  logic [STREAMS-1:0]       tvalid;
  logic [STREAMS-1:0]       tuser;
  logic [STREAMS-1:0]       tready;

  assign tdata  = {obs_tdata, ref_tdata};
  assign tvalid = {obs_tvalid, ref_tvalid};
  assign tuser  = {obs_tuser, ref_tuser};

  assign ref_tready = tready[0];
  assign obs_tready = tready[1];

  logic [STREAMS-1:0] full;
  logic [STREAMS-1:0] idle;
  logic [STREAMS-1:0] hunting;
  logic [STREAMS-1:0] leading;
  logic [STREAMS-1:0] marker;
  logic [STREAMS-1:0] hunt_beat;
  logic [STREAMS-1:0] taken;
  logic [STREAMS-1:0] settle_ok;
  logic [STREAMS-1:0] hunt_next;
  logic               lockstep;
  logic               begin_capture;
  logic               drop;
  logic               finish;
  logic               first_marker;
  logic               window_step;
  logic               expired;
  logic [4:0]         window_q;
  logic               window_clk;
  logic signed [2:0]  lead_q;
  logic signed [2:0]  lead_now;

  logic [STREAMS-1:0][1:0]  write_enable;
  logic [STREAMS-1:0][6:0]  write_address;
  logic [STREAMS-1:0][63:0] write_data;

  // ==========================================================================
  // Pair control
  // ==========================================================================

  assign begin_capture = start & (&idle);
  assign drop          = abandon & busy & ~finish;
  assign finish        = &full;
  assign busy          = ~(&idle);

  always_ff @(posedge clk) begin
    if (reset) begin
      done    <= 1'b0;
      dropped <= 1'b0;
    end else begin
      done    <= finish;
      dropped <= drop;
    end
  end

  // ==========================================================================
  // Marker pairing
  // ==========================================================================

  // A stream that takes its marker while the other still hunts keeps its
  // block only if the other's marker is among that stream's next 32 beats.
  // Otherwise the partner was dropped before the capture started, so the
  // leading stream returns to the hunt and waits for the next block. The
  // leading stream takes no more than 33 beats meanwhile, because a
  // block taken whole during a gap on the other stream would carry it to
  // the next marker and pair it a block ahead.
  assign first_marker = (marker[0] & hunting[1] & ~marker[1]) | (marker[1] & hunting[0] & ~marker[0]);
  assign window_step  = (leading[0] & hunt_beat[1]) | (leading[1] & hunt_beat[0]);
  assign expired      = &window_q;

  imdc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (first_marker | window_step | reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (reset || first_marker) begin
      window_q <= '0;
    end else begin
      window_q <= window_q + 5'd1;
    end
  end

  // ==========================================================================
  // Lockstep in the settle wait and the hunt
  // ==========================================================================

  // lead_q counts the reference's dropped beats less the observation's. A
  // stream may take a beat two edges ahead only if its lead stays within two
  // even when it also takes the beat already allowed and the other takes none.
  // The hunt is held in step as well, because a tvalid gap on one stream
  // would otherwise move the two streams apart before either marker.
  assign lockstep = discard | (&hunting);

  assign lead_now     = lead_q + $signed({2'b00, taken[0]}) - $signed({2'b00, taken[1]});
  assign settle_ok[0] = ref_tready ? (lead_now <= 3'sd0) : (lead_now <= 3'sd1);
  assign settle_ok[1] = obs_tready ? (lead_now >= 3'sd0) : (lead_now >= -3'sd1);

  always_ff @(posedge clk) begin
    if (reset || !lockstep) begin
      lead_q <= '0;
    end else begin
      lead_q <= lead_now;
    end
  end

  // ==========================================================================
  // Per-stream handshake and beat count
  // ==========================================================================

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    localparam int OTHER = 1 - s;

    capture_state_t state_q;
    logic           tready_q;
    logic           valid_q;
    logic           user_q;
    logic           capture_ready_q;
    logic           capture_seen_q;
    logic           ready_seen_q;
    logic [63:0]    data_q;
    logic           data_clk;
    logic [7:0]     count_q;
    logic           count_clk;

    logic           beat;
    logic           write;
    logic [7:0]     beat_number;
    logic [7:0]     count_next;
    logic           lead_held;
    capture_state_t next_state;
    logic           capture_ready;

    // boundary flops
    imdc_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (capture_ready_q),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= tdata[s];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q        <= 1'b0;
        user_q         <= 1'b0;
        capture_seen_q <= 1'b0;
        ready_seen_q   <= 1'b0;
      end else begin
        valid_q        <= tvalid[s];
        user_q         <= tuser[s];
        capture_seen_q <= capture_ready_q;
        ready_seen_q   <= tready_q;
      end
    end

    // A beat is counted only if tready was raised for the capture, so beats
    // taken during the settle wait never enter a block.
    assign beat         = valid_q & capture_seen_q;
    assign taken[s]     = valid_q & ready_seen_q;
    assign marker[s]    = hunting[s] & beat & user_q;
    assign hunt_beat[s] = hunting[s] & beat & ~user_q;
    assign leading[s]   = ((state_q == FILL) | (state_q == FULL)) & hunting[OTHER];

    always_comb begin
      next_state  = state_q;
      write       = 1'b0;
      beat_number = count_q;
      if (drop) begin
        next_state = OFF;
      end else begin
        case (state_q)
          OFF: begin
            if (begin_capture) begin
              next_state = HUNT;
            end
          end
          HUNT: begin
            if (marker[s]) begin
              next_state  = FILL;
              write       = 1'b1;
              beat_number = 8'd0;
            end
          end
          FILL: begin
            if (leading[s] && expired && hunt_beat[OTHER]) begin
              next_state = HUNT;
            end else if (beat) begin
              write = 1'b1;
              if (count_q == 8'd255) begin
                next_state = FULL;
              end
            end
          end
          default: begin
            if (finish) begin
              next_state = OFF;
            end
          end
        endcase
      end
    end

    // tready takes effect one edge late, and a beat taken at the coming edge
    // is seen only in the cycle after it. Hold tready low when that unseen
    // beat could be beat 255, so a 257th beat is never taken.
    assign count_next    = write ? beat_number + 8'd1 : count_q;
    assign lead_held     = leading[s] && count_next >= 8'd32;
    assign hunt_next[s]  = (next_state == HUNT);
    assign capture_ready = (next_state == HUNT && (!hunt_next[OTHER] || settle_ok[s])) || (next_state == FILL && !(count_next == 8'd255 && capture_ready_q) && !lead_held);

    always_ff @(posedge clk) begin
      if (reset) begin
        state_q         <= OFF;
        capture_ready_q <= 1'b0;
        tready_q        <= 1'b0;
      end else begin
        state_q         <= next_state;
        capture_ready_q <= capture_ready;
        tready_q        <= capture_ready || (discard && next_state == OFF && settle_ok[s]);
      end
    end

    assign tready[s]  = tready_q;
    assign full[s]    = (state_q == FULL);
    assign idle[s]    = (state_q == OFF);
    assign hunting[s] = (state_q == HUNT);

    // beat counter
    imdc_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (write | reset),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (reset) begin
        count_q <= 8'd0;
      end else begin
        count_q <= count_next;
      end
    end

    // bank write, bank by parity of the beat number
    assign write_enable[s][0] = write & ~(^beat_number);
    assign write_enable[s][1] = write & (^beat_number);
    assign write_address[s]   = beat_number[7:1];
    assign write_data[s]      = data_q;
  end

  assign ref_write_enable  = write_enable[0];
  assign ref_write_address = write_address[0];
  assign ref_write_data    = write_data[0];
  assign obs_write_enable  = write_enable[1];
  assign obs_write_address = write_address[1];
  assign obs_write_data    = write_data[1];

endmodule
