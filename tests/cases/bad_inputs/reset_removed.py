import re, sys
source, target = sys.argv[1:3]
text = open(source).read()
sync = re.search(r"u_rst_sync\.stages\[1\]\$_DFF_PN0_\s*\((.*?)\);", text, re.S).group(1)
in_reset = re.search(r"\.QN\(([^)]*?)\s*\)", sync).group(1)
register = re.search(r"(u_ftq\.bp_ready\$_SDFF_PN0_\s*\(.*?\.D\()([^)]*?)(\s*\))", text, re.S)
d_net = register.group(2)
line = text.rindex("\n", 0, register.start()) + 1
patch = f"  wire bp_ready_unreset;\n  assign bp_ready_unreset = {in_reset} ? 1'bx : {d_net};\n"
text = text[:line] + patch + text[line:register.start(2)] + "bp_ready_unreset" + text[register.end(2):]
open(target, "w").write(text)
print(f"bp_ready register D {d_net} -> x while {in_reset} is high")
