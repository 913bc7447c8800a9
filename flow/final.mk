# Finishing settings
