// Phase by CORDIC

module tse_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load_i,
  input  logic               load_q,
  input  logic signed [50:0] value,
  output logic               busy,
  output logic [15:0]        angle
);

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    ROTATE
  } state_t;

  // Look up the arctangent steps as binary angles
  function automatic logic [15:0] step_angle(logic [3:0] step);
    case (step)
      4'd0: return 16'd8192;
      4'd1: return 16'd4836;
      4'd2: return 16'd2555;
      4'd3: return 16'd1297;
      4'd4: return 16'd651;
      4'd5: return 16'd326;
      4'd6: return 16'd163;
      4'd7: return 16'd81;
      4'd8: return 16'd41;
      4'd9: return 16'd20;
      4'd10: return 16'd10;
      4'd11: return 16'd5;
      4'd12: return 16'd3;
      4'd13: return 16'd1;
      4'd14: return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  // Tell whether the magnitude before shifting still reaches 2^22
  // The sticky bit keeps the bits shifted out, so that a negative value
  // compares by its true magnitude and not by its rounded-down shift.
  function automatic logic too_large(logic signed [50:0] shifted, logic sticky);
    if (shifted[50]) begin
      return !(&shifted[50:22]) || ((shifted[21:0] == 22'd0) && !sticky);
    end
    return |shifted[50:22];
  endfunction

  state_t             state;
  logic [3:0]         step;
  logic signed [50:0] x;
  logic signed [50:0] y;
  logic               sticky_x;
  logic               sticky_y;
  logic               shift_more;
  logic signed [25:0] x_short;
  logic signed [25:0] y_short;
  logic signed [25:0] x_step;
  logic signed [25:0] y_step;
  logic signed [25:0] x_next;
  logic signed [25:0] y_next;

  assign busy = (state != IDLE);
  assign shift_more = too_large(x, sticky_x) || too_large(y, sticky_y);

  // Rotate on the low 26 bits once the input is normalized
  assign x_short = x[25:0];
  assign y_short = y[25:0];
  assign x_step = x_short >>> step;
  assign y_step = y_short >>> step;

  always_comb begin
    if (!y_short[25]) begin
      x_next = x_short + y_step;
      y_next = y_short - x_step;
    end else begin
      x_next = x_short - y_step;
      y_next = y_short + x_step;
    end
  end

  // Step through normalization and rotation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 4'd0;
      angle <= 16'd0;
    end else begin
      case (state)
        IDLE: begin
          if (load_q) begin
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          if (!shift_more) begin
            state <= ROTATE;
            step <= 4'd0;
            angle <= x[50] ? 16'h8000 : 16'h0000;
          end
        end
        default: begin
          step <= step + 4'd1;
          if (!y_short[25]) begin
            angle <= angle + step_angle(step);
          end else begin
            angle <= angle - step_angle(step);
          end
          if (step == 4'd15) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Shift, negate and rotate X and Y
  always_ff @(posedge clk) begin
    if (load_i) begin
      x <= value;
      sticky_x <= 1'b0;
    end
    if (load_q) begin
      y <= value;
      sticky_y <= 1'b0;
    end
    if (state == NORMALIZE) begin
      if (shift_more) begin
        x <= x >>> 1;
        y <= y >>> 1;
        sticky_x <= sticky_x || x[0];
        sticky_y <= sticky_y || y[0];
      end else if (x[50]) begin
        x <= 51'(-x_short);
        y <= 51'(-y_short);
      end
    end
    if (state == ROTATE) begin
      x <= 51'(x_next);
      y <= 51'(y_next);
    end
  end

endmodule
