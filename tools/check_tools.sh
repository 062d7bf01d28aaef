#!/bin/sh
# ---------------------------------------------------------------------------
# check_tools.sh : fail when a tool of the flow is missing
# ---------------------------------------------------------------------------

status=0

for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done

exit $status
