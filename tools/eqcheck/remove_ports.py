import re
import sys


def remove_port(text, port):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_ports: {port} is not a port of the top")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text)
    if count != 1:
        sys.exit(f"remove_ports: no single output declaration of {port}")
    return text


source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    text = remove_port(text, port)
open(target, "w").write(text)
