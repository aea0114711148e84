#!/bin/bash
# the tools that the flow calls, with their versions; exits 1 if one is missing
status=0
for tool in gatesyn laypnr poppy eqcheck; do
  if command -v "$tool" > /dev/null; then
    echo "$tool: $("$tool" --version 2>&1 | head -1)"
  else
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
