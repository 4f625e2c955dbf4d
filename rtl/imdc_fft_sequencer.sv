// ----------------------------------------------------------------------------
// imdc_fft_sequencer.sv
// Address and stage control of the in-place FFT
// ----------------------------------------------------------------------------
module imdc_fft_sequencer #(
  parameter int BUTTERFLIES = 2
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  input  logic       start,
  output logic       busy,
  output logic       done,

  output logic       read_enable,
  output logic       read_stream,
  output logic [6:0] read_address0,
  output logic [6:0] read_address1,

  output logic [7:0] twiddle_index,

  output logic       operand_second,
  output logic       operand_swap,
  output logic       operand_last,
  output logic       operand_stream,

  output logic       write_enable,
  output logic       write_stream,
  output logic [6:0] write_address0,
  output logic [6:0] write_address1
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // A stage issues a word pair read on every even slot 0..254, and the pair
  // is written back eight edges later. Ending the stage after slot 261 puts
  // the first read of the next stage one edge behind the last write.
  localparam int          WRITE_DELAY = 7;
  localparam logic [8:0]  LAST_SLOT   = 9'd261;
  localparam logic [3:0]  LAST_STAGE  = 4'd8;

  typedef struct packed {
    logic [6:0] first_low;
    logic       swap;
    logic [6:0] address1;
    logic [6:0] address0;
  } word_pair_t;

  // The two words of a pair differ in bit 7-stage and so sit in different
  // banks. The last stage pairs words 2m and 2m+1 instead.
  function automatic word_pair_t word_pair(input logic [6:0] pair, input logic [3:0] stage);
    logic [6:0] low_mask;
    logic [7:0] first_word;
    logic [7:0] second_word;
    word_pair_t result;
    low_mask    = 7'h7f >> stage;
    first_word  = {pair & ~low_mask, 1'b0} | {1'b0, pair & low_mask};
    second_word = first_word | (8'h80 >> stage);
    result.first_low = first_word[6:0];
    if (stage == LAST_STAGE) begin
      result.swap     = 1'b0;
      result.address0 = pair;
      result.address1 = pair;
    end else begin
      result.swap     = ^first_word;
      result.address0 = result.swap ? second_word[7:1] : first_word[7:1];
      result.address1 = result.swap ? first_word[7:1] : second_word[7:1];
    end
    return result;
  endfunction

  // ==========================================================================
  // Slot, stage and stream
  // ==========================================================================

  logic [8:0] slot_q;
  logic       slot_clk;
  logic [3:0] stage_q;
  logic       stream_q;
  logic       stage_end;
  logic       stage_wrap;
  logic       final_end;

  assign stage_end  = busy && (slot_q == LAST_SLOT);
  assign stage_wrap = stage_end && (stage_q == LAST_STAGE);
  assign final_end  = stage_wrap && (BUTTERFLIES == 2 || stream_q);

  imdc_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (busy | start | reset),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (reset || start || stage_end) begin
      slot_q <= 9'd0;
    end else begin
      slot_q <= slot_q + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start || stage_wrap) begin
      stage_q <= 4'd0;
    end else if (stage_end) begin
      stage_q <= stage_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= start | (busy & ~final_end);
      done <= final_end;
    end
  end

  // With one butterfly unit the observation follows the reference
  if (BUTTERFLIES == 1) begin : g_stream_order
    always_ff @(posedge clk) begin
      if (reset || start) begin
        stream_q <= 1'b0;
      end else if (stage_wrap) begin
        stream_q <= ~stream_q;
      end
    end
  end else begin : g_lockstep
    assign stream_q = 1'b0;
  end

  // ==========================================================================
  // Reads and twiddle index
  // ==========================================================================

  logic        reading;
  logic        computing;
  word_pair_t  read_pair;
  logic [7:0]  twiddle_position;
  logic [7:0]  twiddle_shifted;

  assign computing = busy && !slot_q[8];
  assign reading   = computing && !slot_q[0];
  assign read_pair = word_pair(slot_q[7:1], stage_q);

  // k = (n << stage) mod 256 with n = 2w + second
  assign twiddle_position = {read_pair.first_low, slot_q[0]};
  assign twiddle_shifted  = twiddle_position << stage_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= reading;
    end
  end

  always_ff @(posedge clk) begin
    read_stream   <= stream_q;
    read_address0 <= read_pair.address0;
    read_address1 <= read_pair.address1;
    twiddle_index <= twiddle_shifted;
  end

  // ==========================================================================
  // Operand control
  // ==========================================================================

  // Read data reaches the butterfly three cycles after the read is issued
  logic [2:0][3:0] operand_pipe;

  always_ff @(posedge clk) begin
    operand_pipe[0] <= {stream_q, stage_q == LAST_STAGE, read_pair.swap, slot_q[0]};
    operand_pipe[1] <= operand_pipe[0];
    operand_pipe[2] <= operand_pipe[1];
  end

  assign operand_second = operand_pipe[2][0];
  assign operand_swap   = operand_pipe[2][1];
  assign operand_last   = operand_pipe[2][2];
  assign operand_stream = operand_pipe[2][3];

  // ==========================================================================
  // Write-back
  // ==========================================================================

  logic        writing;
  logic [7:0]  write_pair_index;
  word_pair_t  write_pair;

  assign writing          = busy && slot_q[0] && (slot_q >= 9'(WRITE_DELAY));
  assign write_pair_index = slot_q[8:1] - 8'(WRITE_DELAY / 2);
  assign write_pair       = word_pair(write_pair_index[6:0], stage_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= writing;
    end
  end

  always_ff @(posedge clk) begin
    write_stream   <= stream_q;
    write_address0 <= write_pair.address0;
    write_address1 <= write_pair.address1;
  end

endmodule
