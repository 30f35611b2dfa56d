# Before global routing: setup margin of the repair

# The repair after global routing keeps the 14 ps that the estimate can
# come out above extraction, as the repair after the tree does.
set ::env(SETUP_SLACK_MARGIN) 14
