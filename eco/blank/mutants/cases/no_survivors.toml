# No survivors listed
