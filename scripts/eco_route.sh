#!/usr/bin/env bash
# Eco route stage with a retry for pins without an access point
# Runs the stage's command. Where the router stops with DRT-1231, the pin that
# it names is added to ECO_ROUTE_PINS, whose nets the stage routes afresh,
# and the stage runs again, at most three times in all. Any other failure,
# or a DRT-1231 on a pin already named, fails at once. ECO_ROUTE_PINS may
# name pins ahead of the first attempt.
set -uo pipefail
log=$1
shift
pins="${ECO_ROUTE_PINS:-}"
for attempt in 1 2 3; do
  echo "eco_route.sh: attempt $attempt${pins:+, nets routed afresh for:$pins}"
  ECO_ROUTE_PINS="$pins" "$@" 2>&1 | tee "$log.$attempt"
  status=${PIPESTATUS[0]}
  cp "$log.$attempt" "$log"
  if [ "$status" -eq 0 ]; then
    exit 0
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log.$attempt" | head -n 1)
  if [ -z "$pin" ]; then
    echo "eco_route.sh: attempt $attempt failed (status $status) without DRT-1231"
    exit "$status"
  fi
  case " $pins " in
    *" $pin "*)
      echo "eco_route.sh: DRT-1231 again on $pin after its net was routed afresh"
      exit 1 ;;
  esac
  pins="$pins $pin"
done
echo "eco_route.sh: still failing after 3 attempts"
exit 1
