// The STATUS write-one-to-clear and the metal revision, as logic between
// nets of abt_top_spares' routed netlist, which connections.txt names. Both
// polarities are given where the netlist has them, so that few inverters
// are needed; an _n name is the inverse.
module status_clear_patch (
  input  logic take,
  input  logic is_counter,
  input  logic is_control,
  input  logic counter_start,
  input  logic capture,
  input  logic capture_n,
  input  logic in_write,
  input  logic in_write_n,
  input  logic in_addr1_n,
  input  logic in_addr0,
  input  logic in_addr0_n,
  input  logic in_data0_n,
  input  logic select1_n,
  input  logic select0_n,
  input  logic error_d,
  input  logic write_d,
  input  logic addr0_d,
  input  logic in_data24,
  input  logic snapshot_load,
  input  logic select1,
  input  logic select0,
  input  logic overflow,
  input  logic overflow_n,
  output logic counter_start_new,
  output logic select0_d_new,
  output logic error_d_new,
  output logic write_d_new,
  output logic addr0_d_new,
  output logic data24_value,
  output logic overflow_kept
);

  logic status_address;
  logic clearing;
  logic clear_capture;
  logic clear;

  // 0x12 among the counter page's addresses
  assign status_address = ~in_addr1_n & in_addr0_n;

  // Ring side: a STATUS write with bit 0 set starts the counter read with
  // select 3, and one with bit 0 clear is answered at once without error.
  assign clearing = take & is_counter & status_address & ~in_data0_n;
  assign counter_start_new = counter_start | clearing;
  assign select0_d_new = in_addr0 | in_write;
  assign error_d_new = error_d & ~(is_counter & status_address & in_write);

  // The counter response of select 3 is a write response for 0x12.
  assign clear_capture = capture & ~select1_n & ~select0_n;
  assign write_d_new = write_d | clear_capture;
  assign addr0_d_new = addr0_d & ~clear_capture;

  // CONTROL[31:24] reads the metal revision, 1. Bit 24 of the response
  // register takes the snapshot's bit on a capture and this value
  // otherwise (connections.txt), so that the snapshot's path, which the
  // core period bounds, gains no gate.
  assign data24_value = in_write ? in_data24 : is_control;

  // Core side: the sticky bit is cleared at the snapshot's load with select
  // 3, and an overflow at that edge still sets it.
  assign clear = snapshot_load & select1 & select0;
  assign overflow_kept = overflow & ~clear;

endmodule
