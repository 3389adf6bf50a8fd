#!/usr/bin/env bash
# one bench in four states
set -uo pipefail

options=()
while [ $# -gt 0 ]; do
  case "$1" in
    # the kit's cell models run without their specify blocks, whose delays are all zero
    --zero-delay)
      options+=(-nospecify)
      shift
      ;;
    --top)
      options+=(--top "$2")
      shift 2
      ;;
    --define)
      options+=(+define+"$2")
      shift 2
      ;;
    --threads)
      options+=(--threads "$2" --build-threads "$2")
      shift 2
      ;;
    --*)
      echo "simulate.sh: unknown option $1" >&2
      exit 2
      ;;
    *)
      break
      ;;
  esac
done

# Poppy exits 1 on $error or a failed assertion
exec "${SIM_EXE:-poppy}" sim "${options[@]}" "$@"
