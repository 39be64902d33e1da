// Back-half clock probe

// Count the gated clock edges of one lane's back half
module haro_hmu_gate_probe (
  input logic clock
);

  int lane = -1;

  // take the lane from the instance path
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_back[") begin
        lane = path.substr(i + 7, i + 7).atoi();
      end
    end
    if (lane >= 0 && lane < hmu_pkg::LANES) begin
      haro_hmu_tb_gates::found[lane]++;
    end
  end

  always @(posedge clock) begin
    if (lane >= 0 && haro_hmu_tb_gates::watch) begin
      haro_hmu_tb_gates::edges[lane]++;
    end
  end

endmodule

bind hmu_lane_back haro_hmu_gate_probe u_gate_probe (.clock(gated_clk));
