// Sample input

module tse_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_ping,
  input  logic [127:0] in_data,
  input  logic         cfg_ready,
  output logic         beat_valid,
  output logic         beat_ping,
  output logic [127:0] beat_data,
  input  logic         beat_take,
  output logic         overrun_event
);

  logic         port_valid;
  logic         port_ping;
  logic [127:0] port_data;
  logic         armed;
  logic         accept;
  logic         room;

  // Register the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ping <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_ping <= in_ping;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= in_data;
  end

  // Discard beats, uncounted, until a ping arrives with the configuration in place
  assign accept = port_valid && (armed || (port_ping && cfg_ready));
  assign room = !beat_valid || beat_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (accept) begin
      armed <= 1'b1;
    end
  end

  // Hold one beat for the filter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_ping <= 1'b0;
    end else if (accept && room) begin
      beat_valid <= 1'b1;
      beat_ping <= port_ping;
    end else if (beat_take) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && room) begin
      beat_data <= port_data;
    end
  end

  // Flag a beat that finds the holding register full
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_event <= 1'b0;
    end else begin
      overrun_event <= accept && !room;
    end
  end

endmodule
