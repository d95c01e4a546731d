module sync_2ff #(
  parameter int WIDTH = 1,
  parameter int SKEW_PS = 8700,
  parameter int APERTURE_PS = 50
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  timeunit 1ns;
  timeprecision 1ps;

  int skew_ps = SKEW_PS;
  int aperture_ps = APERTURE_PS;

  initial begin
    void'($value$plusargs("sync_skew_ps=%d", skew_ps));
    void'($value$plusargs("sync_aperture_ps=%d", aperture_ps));
  end

  logic [WIDTH-1:0] meta;

  // Each bit reaches its first flop after a delay of its own, drawn anew for every change within the
  // skew bound, so that bits changed at one source edge are caught at different clock edges. The
  // arrivals of one bit keep their order.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic    late = 1'b0;
    logic    late_previous = 1'b0;
    realtime late_time = 0.0;
    realtime last_due = 0.0;
    realtime due;

    task automatic arrive(input logic value, input realtime delay);
      #(delay);
      late_previous = late;
      late = value;
      late_time = $realtime;
    endtask

    initial begin
      #0;
      late = d[i];
      late_previous = d[i];
      forever begin
        @(d[i]);
        due = $realtime + real'($urandom_range(skew_ps)) * 1ps;
        if (due < last_due) begin
          due = last_due;
        end
        last_due = due;
        fork
          arrive(d[i], due - $realtime);
        join_none
      end
    end

    // a change just before the edge resolves either way
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        meta[i] <= 1'b0;
        q[i] <= 1'b0;
      end else begin
        q[i] <= meta[i];
        if ($realtime - late_time < real'(aperture_ps) * 1ps && $urandom_range(1) == 0) begin
          meta[i] <= late_previous;
        end else begin
          meta[i] <= late;
        end
      end
    end
  end

endmodule
