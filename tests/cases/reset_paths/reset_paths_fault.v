// Bad input for the reset path check: the unmended ready gate and request enable
module reset_paths_fault (clk_core, clk_cfg, clk_adc, rst_core_n, rst_cfg_n, rst_adc_n,
  cfg_awvalid, cfg_awready, mac_valid);
  input clk_core;
  input clk_cfg;
  input clk_adc;
  input rst_core_n;
  input rst_cfg_n;
  input rst_adc_n;
  input cfg_awvalid;
  output cfg_awready;
  output mac_valid;

  wire high;
  wire core_first;
  wire core_rst_n;
  wire cfg_first;
  wire cfg_rst_n;
  wire adc_first;
  wire core_cfg_first;
  wire cfg_core_rst_n;
  wire awready_flop;
  wire issued;
  wire request_toggle;
  wire request_toggle_n;
  wire request_toggle_next;
  wire regs_first;
  wire regs_rst_n;
  wire response_toggle;
  wire response_toggle_n;
  wire response_toggle_next;

  sg13g2_tiehi tie_high (.L_HI(high));

  // clk_core reset, cleared by the pin
  sg13g2_dfrbpq_1 \u_rst_core.first_stage  (.CLK(clk_core), .D(high), .RESET_B(rst_core_n), .Q(core_first));
  sg13g2_dfrbpq_1 \u_rst_core.second_stage  (.CLK(clk_core), .D(core_first), .RESET_B(rst_core_n), .Q(core_rst_n));
  sg13g2_dfrbpq_1 \u_mac_output.valid  (.CLK(clk_core), .D(high), .RESET_B(core_rst_n), .Q(mac_valid));

  // clk_cfg reset, cleared by the pin
  sg13g2_dfrbpq_1 \u_rst_cfg.first_stage  (.CLK(clk_cfg), .D(high), .RESET_B(rst_cfg_n), .Q(cfg_first));
  sg13g2_dfrbpq_1 \u_rst_cfg.second_stage  (.CLK(clk_cfg), .D(cfg_first), .RESET_B(rst_cfg_n), .Q(cfg_rst_n));

  // clk_adc reset, output unused
  sg13g2_dfrbpq_1 \u_rst_adc.first_stage  (.CLK(clk_adc), .D(high), .RESET_B(rst_adc_n), .Q(adc_first));

  // ready output gated by rst_core_n's clk_cfg synchronizer
  sg13g2_dfrbpq_1 \u_rst_core_cfg.first_stage  (.CLK(clk_cfg), .D(high), .RESET_B(rst_core_n), .Q(core_cfg_first));
  sg13g2_dfrbpq_1 \u_rst_core_cfg.second_stage  (.CLK(clk_cfg), .D(core_cfg_first), .RESET_B(rst_core_n),
    .Q(cfg_core_rst_n));
  sg13g2_dfrbpq_1 \u_axi_slave.awready_flop  (.CLK(clk_cfg), .D(high), .RESET_B(cfg_rst_n), .Q(awready_flop));
  sg13g2_and2_1 ready_gate (.A(awready_flop), .B(cfg_core_rst_n), .X(cfg_awready));

  // request toggle enabled by a flop that rst_cfg_n clears
  sg13g2_dfrbpq_1 \u_axi_slave.issued  (.CLK(clk_cfg), .D(cfg_awvalid), .RESET_B(cfg_rst_n), .Q(issued));
  sg13g2_inv_1 request_invert (.A(request_toggle), .Y(request_toggle_n));
  sg13g2_mux2_1 request_enable (.A0(request_toggle), .A1(request_toggle_n), .S(issued), .X(request_toggle_next));
  sg13g2_dfrbpq_1 \u_axi_slave.request_toggle  (.CLK(clk_cfg), .D(request_toggle_next), .RESET_B(high),
    .Q(request_toggle));

  // Response toggle enabled by a synchronizer that samples rst_core_n on
  // clk_core edges, which must not be reported.
  sg13g2_dfrbpq_1 \u_rst_regs.first_stage  (.CLK(clk_core), .D(rst_core_n), .RESET_B(high), .Q(regs_first));
  sg13g2_dfrbpq_1 \u_rst_regs.second_stage  (.CLK(clk_core), .D(regs_first), .RESET_B(high), .Q(regs_rst_n));
  sg13g2_inv_1 response_invert (.A(response_toggle), .Y(response_toggle_n));
  sg13g2_mux2_1 response_enable (.A0(response_toggle), .A1(response_toggle_n), .S(regs_rst_n),
    .X(response_toggle_next));
  sg13g2_dfrbpq_1 \u_cfg_bridge.response_toggle  (.CLK(clk_core), .D(response_toggle_next), .RESET_B(high),
    .Q(response_toggle));

endmodule
