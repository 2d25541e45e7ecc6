# Extraction settings

# Extract with the router's timing-oriented merge of parasitics
set ::extract_options -for_timing
