#!/usr/bin/env bash
# the commands that the flow and its checks call
for tool in gatesyn laypnr poppy eqcheck openroad klayout verilator signoff sha256sum taskset tclsh; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
