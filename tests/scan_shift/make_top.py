import argparse
from pathlib import Path

# Top flops on chains 0 to 4, unequal so that a mixed-up chain shows.
TOP_FLOPS = [2, 3, 4, 5, 3]

PORTS = """\
  input clk;
  input rst_n;
  input reg_clk;
  input reg_rst_n;
  input [31:0] tx_data;
  input tx_valid;
  input [1:0] tx_path;
  output [31:0] res_data;
  output res_valid;
  output [1:0] res_branch;
  input reg_req;
  input reg_we;
  input [11:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;
  input scan_en;
  input test_mode;
  input [4:0] scan_in;
  output [4:0] scan_out;
"""


def flop(name, clock, reset, data, scan_data, output):
    return (f" sg13g2_sdfrbpq_1 {name} (.CLK({clock}),\n"
            f"    .RESET_B({reset}),\n"
            f"    .D({data}),\n"
            f"    .SCD({scan_data}),\n"
            f"    .SCE(scan_en),\n"
            f"    .Q({output}));\n")


def main():
    parser = argparse.ArgumentParser(
        description="Write a small gate-level pimc around the partition netlist, with its scan report.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("report", type=Path)
    args = parser.parse_args()

    body = []
    report = []

    # CLOCKS
    body.append(" wire clk_leaf;\n wire reg_clk_gated;\n")
    body.append(" sg13g2_buf_8 clk_buffer (.A(clk),\n    .X(clk_leaf));\n")
    body.append(" sg13g2_slgcp_1 reg_clk_gate (.GATE(reg_req),\n"
                "    .SCE(scan_en),\n"
                "    .CLK(reg_clk),\n"
                "    .GCLK(reg_clk_gated));\n")
    body.append(" quad_rx_adc u_adc (.clk(clk_leaf),\n    .ctrl(reg_wdata[7:0]));\n")

    # PARTITIONS
    for branch in range(4):
        body.append(f" wire [3:0] branch_chain_{branch};\n")
    for branch in range(4):
        chain_in = "scan_in[3:0]" if branch == 0 else f"branch_chain_{branch - 1}"
        body.append(
            f" pimc_branch u_branch{branch} (.clk(clk_leaf),\n"
            f"    .rst_n(rst_n),\n"
            f"    .basis_data(tx_data),\n"
            f"    .basis_valid(tx_valid),\n"
            f"    .basis_path(tx_path),\n"
            f"    .rx_data(reg_wdata),\n"
            f"    .rx_valid(reg_req),\n"
            f"    .cfg_param({{tx_data, reg_wdata}}),\n"
            f"    .cfg_load(reg_we),\n"
            f"    .rb_sel(reg_addr[4:0]),\n"
            f"    .scan_en(scan_en),\n"
            f"    .test_mode(test_mode),\n"
            f"    .scan_in({chain_in}),\n"
            f"    .scan_out(branch_chain_{branch}));\n")

    # TOP CHAINS
    for chain, count in enumerate(TOP_FLOPS):
        if chain < 4:
            previous = f"branch_chain_3[{chain}]"
            clock, reset = "clk_leaf", "rst_n"
        else:
            previous = "scan_in[4]"
            clock, reset = "reg_clk_gated", "reg_rst_n"
        for position in range(count):
            name = f"top_chain_{chain}_{position}"
            body.append(f" wire {name}_q;\n")
            body.append(flop(name, clock, reset, f"tx_data[{position}]", previous, f"{name}_q"))
            report.append(f"{chain} {position} {name}\n")
            previous = f"{name}_q"
        body.append(f" sg13g2_buf_2 scan_out_buffer_{chain} (.A({previous}),\n    .X(scan_out[{chain}]));\n")

    # UNUSED OUTPUTS
    body.append(" assign res_data = 32'd0;\n assign res_valid = 1'b0;\n assign res_branch = 2'd0;\n")
    body.append(" assign reg_ack = 1'b0;\n assign reg_rdata = 32'd0;\n")

    header = ("module pimc (clk, rst_n, reg_clk, reg_rst_n, tx_data, tx_valid, tx_path, res_data, res_valid,\n"
              "    res_branch, reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata, scan_en, test_mode,\n"
              "    scan_in, scan_out);\n")
    args.netlist.write_text(header + PORTS + "".join(body) + "endmodule\n")
    args.report.write_text("".join(report))


if __name__ == "__main__":
    main()
