// A bad input for scripts/pin_registers.py, written by hand: strobe_out passes an AND gate after its pin register, as
// in the layout of run 026, while ring_out_frame is driven through an inverter and a buffer. The check must fail
// strobe_out only.
module mdet (clock, reset_n, frame_d, strobe_d, ring_out_frame, strobe_out);
  input clock;
  input reset_n;
  input frame_d;
  input strobe_d;
  output ring_out_frame;
  output strobe_out;
  wire frame_qn;
  wire frame_q;
  wire strobe_qn;
  wire strobe_q;

  DFFHQNx1_ASAP7_75t_R frame_reg (.CLK(clock), .D(frame_d), .QN(frame_qn));
  INVx1_ASAP7_75t_R frame_inv (.A(frame_qn), .Y(frame_q));
  BUFx4_ASAP7_75t_R frame_port (.A(frame_q), .Y(ring_out_frame));
  DFFHQNx1_ASAP7_75t_R strobe_reg (.CLK(clock), .D(strobe_d), .QN(strobe_qn));
  INVx1_ASAP7_75t_R strobe_inv (.A(strobe_qn), .Y(strobe_q));
  AND2x2_ASAP7_75t_R strobe_gate (.A(strobe_q), .B(reset_n), .Y(strobe_out));
endmodule
