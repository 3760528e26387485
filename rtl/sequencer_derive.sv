module sequencer_derive (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [45:2] entry,
  input  logic        branches,
  output logic        done,
  output logic        unsupported,
  output logic [10:0] count,
  output logic        halves,
  output logic [1:0]  nsize,
  output logic [7:0]  width,
  output logic [9:0]  start_tap,
  output logic [31:0] phase_step,
  output logic [2:0]  shift
);

  // Bit i is set when 2*i+1 is prime. Supported resources have M of at most
  // 2,048, so the candidates stay below 2,048.
  function automatic logic [1023:0] odd_prime_map();
    logic [1023:0] map;
    int unsigned number;
    logic prime;
    for (int i = 0; i < 1024; i++) begin
      number = 2 * i + 1;
      prime = (number >= 3);
      for (int unsigned divisor = 3; divisor * divisor <= number; divisor += 2) begin
        if (number % divisor == 0) begin
          prime = 1'b0;
        end
      end
      map[i] = prime;
    end
    return map;
  endfunction

  localparam logic [1023:0] ODD_PRIMES = odd_prime_map();

  // floor(256*k/3)
  function automatic logic [9:0] third_turn(input logic [3:0] k);
    logic [9:0] wide;
    wide = {6'd0, k};
    return wide * 10'd85 + wide / 10'd3;
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    TONES,
    SPAN,
    CHECK,
    PRIME,
    ROOT,
    DIVIDE
  } state_t;

  state_t      state;
  logic [3:0]  first_symbol;
  logic [1:0]  repetition;
  logic [1:0]  comb;
  logic [11:0] first_tone;
  logic [8:0]  bandwidth;
  logic [10:0] root;
  logic [3:0]  cyclic_shift;

  logic [10:0] triple_bandwidth;
  logic [11:0] tones;
  logic [15:0] span;
  logic [10:0] candidate;
  logic [10:0] remainder;
  logic [11:0] doubled;
  logic [4:0]  step;
  logic [3:0]  shifts;
  logic        shift_fits;
  logic        symbols_fit;
  logic        tones_fit;
  logic [4:0]  symbol_end;
  logic [10:0] group_tones;
  logic        split;
  logic [1:0]  size_code;
  logic [10:0] points;
  logic [10:0] offset;
  logic [10:0] shift_offset;
  logic [7:0]  zero_block;

  assign {cyclic_shift, root, bandwidth, first_tone, comb, repetition, first_symbol} = entry;

  // comb and cyclic shift limits
  always_comb begin
    case (comb)
      2'd0: shifts = 4'd8;
      2'd1: shifts = 4'd12;
      default: shifts = 4'd6;
    endcase
  end

  assign shift_fits = cyclic_shift < shifts;
  assign symbol_end = {1'b0, first_symbol} + (5'd1 << repetition);
  assign symbols_fit = symbol_end <= 5'd14;
  assign tones_fit = ({4'd0, first_tone} + span) <= 16'd4095;

  // group size from the tone count
  assign split = tones > 12'd1024;
  assign group_tones = split ? tones[11:1] : tones[10:0];

  always_comb begin
    if (group_tones <= 11'd64) begin
      size_code = 2'd0;
    end else if (group_tones <= 11'd256) begin
      size_code = 2'd1;
    end else begin
      size_code = 2'd2;
    end
  end

  // window start
  assign points = 11'd64 << {nsize, 1'b0};

  always_comb begin
    case (comb)
      2'd0: offset = {cyclic_shift, 7'd0};
      2'd1: offset = {1'b0, third_turn(cyclic_shift)};
      default: offset = {1'b0, third_turn({cyclic_shift[2:0], 1'b0})};
    endcase
  end

  assign triple_bandwidth = {1'b0, bandwidth, 1'b0} + {2'b0, bandwidth};
  assign doubled = {remainder, 1'b0};

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= TONES;
          end
        end

        // tone count M
        TONES: begin
          case (comb)
            2'd0: tones <= {triple_bandwidth, 1'b0};
            2'd1: tones <= {1'b0, triple_bandwidth};
            default: tones <= {2'b0, triple_bandwidth[10:1]};
          endcase
          state <= SPAN;
        end

        SPAN: begin
          span <= {4'd0, tones - 12'd1} << (comb + 2'd1);
          state <= CHECK;
        end

        // unsupported without the prime
        CHECK: begin
          unsupported <= 1'b0;
          candidate <= 11'(tones - 12'd1 - {11'd0, tones[0]});
          shift_offset <= offset;
          count <= group_tones;
          halves <= split;
          nsize <= size_code;
          shift <= {2'd0, branches} + {1'b0, repetition} + {2'd0, split};
          if (tones < 12'd36 || (comb == 2'd2 && bandwidth[0]) || comb == 2'd3 || repetition == 2'd3
              || !shift_fits || !symbols_fit || !tones_fit) begin
            unsupported <= 1'b1;
            done <= 1'b1;
            state <= IDLE;
          end else begin
            state <= PRIME;
          end
        end

        // N_ZC, the largest prime below M
        PRIME: begin
          if (ODD_PRIMES[candidate[10:1]]) begin
            state <= ROOT;
          end else begin
            candidate <= candidate - 11'd2;
          end
        end

        // window W and the block of the zero-delay tap
        ROOT: begin
          case (nsize)
            2'd0: width <= (comb == 2'd1) ? 8'd4 : 8'd8;
            2'd1: width <= (comb == 2'd0) ? 8'd32 : (comb == 2'd1) ? 8'd20 : 8'd40;
            default: width <= (comb == 2'd0) ? 8'd128 : (comb == 2'd1) ? 8'd84 : 8'd168;
          endcase
          zero_block <= 8'(((points - (shift_offset >> {2'd2 - nsize, 1'b0})) & (points - 11'd1)) >> 2);
          remainder <= root;
          step <= 5'd0;
          if (root == 11'd0 || root >= candidate) begin
            unsupported <= 1'b1;
            done <= 1'b1;
            state <= IDLE;
          end else begin
            state <= DIVIDE;
          end
        end

        // c = floor(q * 2^32 / N_ZC), one bit a cycle
        DIVIDE: begin
          start_tap <= 10'(({1'b0, zero_block, 2'b00} - ((width > 8'd4) ? 11'd4 : 11'd0)) & (points - 11'd1));
          if (doubled >= {1'b0, candidate}) begin
            remainder <= 11'(doubled - {1'b0, candidate});
            phase_step <= {phase_step[30:0], 1'b1};
          end else begin
            remainder <= 11'(doubled);
            phase_step <= {phase_step[30:0], 1'b0};
          end
          step <= step + 5'd1;
          if (step == 5'd31) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
