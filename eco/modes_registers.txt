# Registers whose next state the release 1.3 patch changes without reading a
# new register. The ECO stage adds every register that is new and every one
# whose cone reads a new register, so none needs to be listed.
