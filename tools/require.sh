#!/usr/bin/env bash
# Stop when a tool that the flow calls is missing from PATH
status=0
for tool in signoff gatesyn laypnr eqcheck openroad; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
