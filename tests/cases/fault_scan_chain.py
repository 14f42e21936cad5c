# Deliberate test fault, not part of the flow: writes a copy of a routed
# netlist in which one scan flop midway through the file takes its scan
# input and functional input crossed, which breaks its chain.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
flops = list(re.finditer(r"SDFHx\w+ +\S+ +\((?:[^;]*?)\.D\((\S+?)\),\s*\.SE\(\S+?\),\s*\.SI\((\S+?)\)\);", text))
if len(flops) < 100:
    sys.exit(f"only {len(flops)} scan flops found in {source}")
flop = flops[len(flops) // 2]
functional, scan = flop.group(1), flop.group(2)
crossed = flop.group(0).replace(f".D({functional})", ".D(@SCAN@)").replace(f".SI({scan})", f".SI({functional})")
crossed = crossed.replace(".D(@SCAN@)", f".D({scan})")
open(target, "w").write(text[:flop.start()] + crossed + text[flop.end():])
print(f"wrote {target}: {flop.group(0).split()[1]} takes D from {scan} and SI from {functional}")
