// Step decision of the guard from the sign of the new running load
module guard_step
  import morlaix_pkg::*;
(
  input  logic                         valid,
  input  logic                         enable,
  input  logic [RUNNING_LOAD_BITS-1:0] running_sum,
  input  logic                         down_allowed,
  input  logic                         up_allowed,
  output logic                         step_down,
  output logic                         step_up
);

  logic load_high;

  assign load_high = !running_sum[RUNNING_LOAD_BITS-1] && running_sum != '0;
  assign step_down = valid && enable && load_high && down_allowed;
  assign step_up = valid && enable && !load_high && up_allowed;

endmodule
