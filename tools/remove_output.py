import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

# The port stays as an inner wire, so its drivers keep their connections.
text = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?" + port + r"\s*;", lambda m: "wire " + (m.group(1) or "") + port + ";", text, count=1)
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
kept = ", ".join(name for name in ports if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]
open(target, "w").write(text)
