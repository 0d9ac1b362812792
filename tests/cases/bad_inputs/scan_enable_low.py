import re, sys
source, target, name = sys.argv[1:4]
text = open(source).read()
start = text.index(name + " ")
end = text.index(";", start)
cell = text[start:end]
patched = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", cell)
open(target, "w").write(text[:start] + patched + text[end:])
print(patched.replace("\n", " "))
