#!/bin/sh
# Tools and platform that a rebuilt layout depends on, one per line.
set -e
echo "openroad $(openroad -version 2>/dev/null | head -1 | tr -d ' ')"
echo "yosys $(yosys -V | cut -d' ' -f2)"
echo "klayout $(klayout -v | cut -d' ' -f2)"
echo "signoff $(signoff --version | cut -d' ' -f2)"
echo "asap7 platform $(cd "$FLOW_HOME/platforms/asap7" && find . -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum | sha256sum | cut -c1-16)"
