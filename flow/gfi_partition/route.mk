# routing and finishing
# Hold repair after global route keeps the clock-tree stage's margin.
export HOLD_SLACK_MARGIN = 20
