import re, sys
source, target, order, chain, position = sys.argv[1:6]
chain, position = int(chain), int(position)
names = {}
for line in open(order):
    c, p, n = line.split(maxsplit=2)
    if int(c) == chain:
        names[int(p)] = n.strip()
text = open(source).read()
def cell(name):
    start = text.index(name + " ")
    return start, text.index(";", start)
def pin(name, pin_name):
    start, end = cell(name)
    return re.search(r"\." + pin_name + r"\(([^)]*?)\s*\)", text[start:end]).group(1)
skipped, after = names[position], names[position + 1]
skipped_si, skipped_d = pin(skipped, "SI"), pin(skipped, "D")
edits = []
for name, value in ((after, skipped_si), (skipped, skipped_d)):
    start, end = cell(name)
    edits.append((start, end, re.sub(r"\.SI\([^)]*\)", lambda m: f".SI({value} )", text[start:end])))
for start, end, new in sorted(edits, reverse=True):
    text = text[:start] + new + text[end:]
open(target, "w").write(text)
print(f"{after} SI <- {skipped_si}; {skipped} SI <- its own D {skipped_d}")
