// Input stream skid buffer that sorts configuration beats from data beats.
module vdsp_axis_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         ready_enable,

  // input stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,

  // configuration
  input  logic [1:0]   wr_target,
  input  logic [1:0]   wr_direct_pair,
  input  logic         config_waits,
  output logic         config_apply,
  output logic [127:0] head_data,

  // buffer state
  input  logic [3:0]   loaded,
  input  logic         ch_wr_ptr,
  input  logic         smp_wr_ptr,
  output logic         fill_done,
  output logic         fill_class,

  // data write
  output logic         wr_first,
  output logic         wr_step,
  output logic         wr_valid,
  output logic [1:0]   wr_pair
);

  localparam logic [1:0] TARGET_DISCARD = 2'd3;

  // SKID ENTRIES
  logic [1:0]   count;
  logic         ready;
  logic         head_user;
  logic         head_last;
  logic [127:0] spare_data;
  logic         spare_user;
  logic         spare_last;
  logic         push;
  logic         pop;
  logic [1:0]   count_next;
  logic         head_from_input;
  logic         head_load;
  logic         spare_load;
  logic         head_clk;
  logic         spare_clk;

  assign push = s_axis_tvalid && ready;
  assign count_next = count + 2'(push) - 2'(pop);
  assign head_from_input = count == 2'd0 || (count == 2'd1 && pop);
  assign head_load = (pop && count == 2'd2) || (push && head_from_input);
  assign spare_load = push && count == 2'd1 && !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      ready <= 1'b0;
    end
    else begin
      count <= count_next;
      ready <= ready_enable && count_next != 2'd2;
    end
  end

  // The ready register clears one edge after the reset register; the gate
  // holds ready low from the first cycle of reset.
  assign s_axis_tready = ready && port_rst_n;

  vdsp_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_input) begin
      head_data <= s_axis_tdata;
      head_user <= s_axis_tuser;
      head_last <= s_axis_tlast;
    end
    else begin
      head_data <= spare_data;
      head_user <= spare_user;
      head_last <= spare_last;
    end
  end

  vdsp_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= s_axis_tdata;
    spare_user <= s_axis_tuser;
    spare_last <= s_axis_tlast;
  end

  // PACKET STATE
  logic       packet_first;
  logic       packet_config;
  logic [1:0] packet_target;
  logic [1:0] packet_pair;
  logic       packet_clk;

  logic       head_valid;
  logic       head_config;
  logic [1:0] head_target;
  logic [1:0] first_pair;
  logic       buffered;
  logic       data_waits;

  assign head_valid = count != 2'd0;
  assign head_config = packet_first ? head_user : packet_config;
  assign head_target = packet_first ? wr_target : packet_target;
  assign buffered = !head_target[1];

  always_comb begin
    if (wr_target[1])
      first_pair = wr_direct_pair;
    else if (wr_target[0])
      first_pair = {1'b1, smp_wr_ptr};
    else
      first_pair = {1'b0, ch_wr_ptr};
  end

  // A channel or sample packet waits at its first beat for a free pair.
  assign data_waits = packet_first && !wr_target[1] && loaded[first_pair];
  assign pop = head_valid && (head_config ? !config_waits : !data_waits);

  always_ff @(posedge clk) begin
    if (!rst_n)
      packet_first <= 1'b1;
    else if (pop)
      packet_first <= head_last;
  end

  vdsp_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (pop && packet_first),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_config <= head_user;
    packet_target <= wr_target;
    packet_pair <= first_pair;
  end

  // OUTPUTS
  assign config_apply = pop && head_config;
  assign wr_first = packet_first;
  assign wr_step = pop && !head_config;
  assign wr_valid = wr_step && head_target != TARGET_DISCARD;
  assign wr_pair = packet_first ? first_pair : packet_pair;
  assign fill_done = wr_step && buffered && head_last;
  assign fill_class = head_target[0];

endmodule
