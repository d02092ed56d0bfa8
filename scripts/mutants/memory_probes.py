import re
import sys

# Each memory macro is replaced by a probe that shows only the pins that change its contents or its output:
# the read strobe, the write strobe, the address while selected and the data and mask while writing. Its
# output is an input of the miter, shared by both designs, which is sound while the shown pins agree.

MACROS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

kit_folder, output = sys.argv[1], sys.argv[2]
modules = []

for name in MACROS:
    text = open(f"{kit_folder}/{name}.v").read()
    body = text[text.index(f"module {name}"):]
    body = body[:body.index("endmodule")]
    ports = re.findall(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*(\w+)\s*;", body, re.M)
    width = int(re.search(r"output\s*\[(\d+):0\]\s*A_DOUT", body).group(1)) + 1
    lines = [f"module {name} ({', '.join(port[2] for port in ports)});"]
    lines += [f"  {port[0]} {port[1]} {port[2]};" for port in ports]
    if "_2P_" in name:
        lines += [
            "  wire writing = B_MEN & B_WEN;",
            f"  memory_probe{width} u_probe (.read(A_MEN & A_REN), .write(writing | (A_MEN & A_WEN)),",
            "    .address({A_MEN ? A_ADDR : 8'd0, B_MEN ? B_ADDR : 8'd0}),",
            f"    .data(writing ? B_DIN : {width}'d0), .mask(writing ? B_BM : {width}'d0), .dout(A_DOUT));",
        ]
    else:
        lines += [
            "  wire writing = A_MEN & A_WEN;",
            f"  memory_probe{width} u_probe (.read(A_MEN & A_REN), .write(writing), .address({{8'd0, A_MEN ? A_ADDR : 8'd0}}),",
            f"    .data(writing ? A_DIN : {width}'d0), .mask(writing ? A_BM : {width}'d0), .dout(A_DOUT));",
        ]
    modules.append("\n".join(lines + ["endmodule", ""]))

for width in (32, 64):
    modules.append(f"(* blackbox *)\nmodule memory_probe{width} (input read, input write, input [15:0] address, "
                   f"input [{width-1}:0] data, input [{width-1}:0] mask, output [{width-1}:0] dout);\nendmodule\n")

open(output, "w").write("\n".join(modules))
