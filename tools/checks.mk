# simulator of the four-state reset check
FOUR_STATE_SIM = sh tools/four_state_sim.sh
FOUR_STATE_SIM_VERSION = poppy --version
