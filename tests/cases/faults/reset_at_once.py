"""Deliberate test bug: the core reset taken from its synchronizer's second stage again.

Every load of the third stage of u_core_reset_sync in build/bsu/1_synth.v
moves to the output of the second stage, which has the same polarity, so
the core reset rises as soon as rst_core_n falls, as it did before the
repair, and the reset check must fail on it.
"""

import re

PATH = "build/bsu/1_synth.v"


def output_net(text, instance):
    start = text.index("\\%s " % instance)
    end = text.index(");", start)
    return re.search(r"\.QN\(([^)]*)\)", text[start:end]).group(1).strip(), start, end


text = open(PATH).read()
second, _, _ = output_net(text, "u_core_reset_sync.stage2_n$_DFF_PN0_")
third, start, end = output_net(text, "u_core_reset_sync.stage3_n$_DFF_P_")
load = re.compile(r"\(\s*%s\s*\)" % re.escape(third))
head, moved = load.subn("(%s)" % second, text[:start])
tail, count = load.subn("(%s)" % second, text[end:])
moved += count
if not moved:
    raise SystemExit("fault: no load on %s" % third)
open(PATH, "w").write(head + text[start:end] + tail)
print("fault: %d loads of %s (u_core_reset_sync third stage) moved to %s (second stage) in %s" % (moved, third, second, PATH))
