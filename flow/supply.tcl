# new buffers and ties get their supply pins joined at once
global_connect
