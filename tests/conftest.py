def pytest_collection_modifyitems(items):
    # make targets first, in the order that tests/test_targets.py gives them, so that each
    # worker starts on one long target
    items.sort(key=lambda item: item.path.name != "test_targets.py")
