#!/usr/bin/env bash
# Fails when a tool that the flow and its checks call is not on the PATH
status=0
for command in signoff gatesyn laypnr poppy eqcheck openroad verilator klayout; do
  if ! command -v "$command" >/dev/null 2>&1; then
    echo "missing tool: $command"
    status=1
  fi
done
exit $status
