import argparse
import os
import re
import subprocess
import sys

PORT = re.compile(r"^\s*(input|output)\s+(?:wire|logic)?\s*(signed)?\s*(\[[^\]]+\])?\s*(\w+)\s*((?:\[[^\]]+\])*)\s*,?")


def ports(source):
    body = source[source.index("(", source.index("module")):source.index(");")]
    found = []
    for line in body.splitlines():
        line = line.split("//")[0]
        match = PORT.match(line)
        if match:
            found.append(match.groups())
    return found


def loops(dims, name):
    sizes = re.findall(r"\[([^\]]+)\]", dims)
    head = ""
    index = ""
    for level, size in enumerate(sizes):
        head += f"for (int i{level} = 0; i{level} < {size}; i{level}++) "
        index += f"[i{level}]"
    return head, f"{name}{index}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("module")
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--base", default="main")
    parser.add_argument("--zero", nargs="*", default=["scan_en"])
    args = parser.parse_args()

    root = subprocess.check_output(["git", "rev-parse", "--show-toplevel"], text=True).strip()
    out = os.path.join(root, "build", "diff", args.module)
    os.makedirs(out, exist_ok=True)
    new = open(os.path.join(root, "rtl", args.module + ".sv")).read()
    old = subprocess.check_output(["git", "show", f"{args.base}:rtl/{args.module}.sv"], text=True, cwd=root)
    old = re.sub(rf"\bmodule\s+{args.module}\b", f"module {args.module}_ref", old)
    with open(os.path.join(out, "ref.sv"), "w") as handle:
        handle.write(old)

    port_list = ports(new)
    lines = ["module diff_tb;", "  import pimc_pkg::*;"]
    drive = []
    compare = []
    for direction, signed, width, name, dims in port_list:
        kind = f"logic {signed or ''} {width or ''}".replace("  ", " ")
        if direction == "input":
            lines.append(f"  {kind} {name} {dims};")
            if name == "clk":
                continue
            head, ref = loops(dims, name)
            if name in ("rst_n",):
                continue
            if name in args.zero:
                drive.append(f"    {name} = '0;")
                continue
            bits = f"$bits({ref})"
            drive.append(f"    {head}begin\n      case ($urandom_range(0, 7))\n"
                         f"        0: {ref} = '0;\n        1: {ref} = '1;\n"
                         f"        2: {ref} = {{1'b0, {{({bits}-1){{1'b1}}}}}};\n"
                         f"        3: {ref} = {{1'b1, {{({bits}-1){{1'b0}}}}}};\n"
                         f"        default: {ref} = {{$urandom, $urandom, $urandom}};\n      endcase\n    end")
        else:
            lines.append(f"  {kind} {name} {dims};")
            lines.append(f"  {kind} {name}_ref {dims};")
            head, ref = loops(dims, name)
            _, ref_old = loops(dims, name + "_ref")
            compare.append(f"    {head}if ({ref} !== {ref_old}) begin errors++; "
                           f"if (errors < 20) $display(\"cycle %0d {name} %h %h\", cycle, {ref}, {ref_old}); end")
    old_ports = {p[3] for p in ports(old)}
    connect_new = ", ".join(f".{p[3]}({p[3]})" for p in port_list)
    connect_old = ", ".join(f".{p[3]}({p[3]}{'_ref' if p[0] == 'output' else ''})" for p in port_list
                            if p[3] in old_ports)
    lines.append(f"  {args.module} u_new ({connect_new});")
    lines.append(f"  {args.module}_ref u_ref ({connect_old});")
    lines.append("  int errors = 0;\n  int cycle = 0;")
    lines.append("  initial begin\n    clk = 0;\n    rst_n = 0;")
    lines.append("\n".join(drive))
    lines.append("    #5 clk = 1; #5 clk = 0; rst_n = 1;")
    lines.append(f"    for (cycle = 0; cycle < {args.cycles}; cycle++) begin")
    lines.append("\n".join("  " + d for d in drive))
    lines.append("      #5 clk = 1; #1;")
    lines.append("      if (cycle > 8) begin")
    lines.append("\n".join("    " + c for c in compare))
    lines.append("      end\n      #4 clk = 0;\n    end")
    lines.append(f"    $display(\"DIFF {args.module}: %0d cycles, %0d mismatches\", {args.cycles}, errors);")
    lines.append("    $finish;\n  end\nendmodule")
    with open(os.path.join(out, "diff_tb.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    sources = [os.path.join(root, "rtl", f) for f in ("pimc_pkg.sv", "pimc_icg.sv", "pimc_branch_mul.sv")]
    if args.module != "pimc_branch_mul":
        sources.append(os.path.join(root, "rtl", args.module + ".sv"))
    ref_mul = []
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "0", "--x-initial", "0", "--top-module", "diff_tb", "-Mdir", os.path.join(out, "obj"),
               "-o", "diff_tb", *sources, *ref_mul, os.path.join(out, "ref.sv"),
               os.path.join(root, "tests", "branch", "sg13g2_slgcp_1.sv"), os.path.join(out, "diff_tb.sv")]
    with open(os.path.join(out, "build.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT):
            print(open(os.path.join(out, "build.log")).read()[-3000:])
            return 1
    result = subprocess.run([os.path.join(out, "obj", "diff_tb")], capture_output=True, text=True)
    print(result.stdout.strip())
    return 0 if re.search(r", 0 mismatches", result.stdout) else 1


if __name__ == "__main__":
    sys.exit(main())
